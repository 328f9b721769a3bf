from collections import deque
from dataclasses import dataclass, field

CLUSTERS = 8
PORTS = 4
CLASSES = 4
BUCKETS = 256
QUEUE_DEPTH = 128
LOCAL_DEPTH = 4
TRACK_DEPTH = 8
BATCH_MAX = 8
BATCH_BUFFERS = 2
WINDOW = 32
SEQ_MOD = 1024
CPL_MASK = (1 << 48) - 1


def home_of(desc):
    return desc & 0x7


def bucket_of(desc):
    return (desc >> 3) & 0xFF


def class_of(desc):
    return (desc >> 11) & 0x3


def flow_of(desc):
    return desc & 0x7FF


def egress_word(data, bucket, seq):
    return (data & CPL_MASK) | bucket << 48 | seq << 56


def split_egress(word):
    return word & CPL_MASK, (word >> 48) & 0xFF, (word >> 56) & 0x3FF


def default_completion(desc):
    return (desc >> 13) & CPL_MASK


@dataclass(frozen=True)
class Tag:
    bucket: int
    seq: int
    head: bool
    entry: int


@dataclass
class Work:
    home: int
    desc: int
    tag: Tag


@dataclass
class WindowEntry:
    bucket: int
    seq: int
    ready: bool = False
    data: int | None = None


@dataclass
class Batch:
    thief: int
    cls: int
    beats: int = 0


@dataclass
class BatchBuffer:
    entries: deque = field(default_factory=deque)
    closed: bool = False


class Cluster:
    def __init__(self, index, window=WINDOW):
        self.index = index
        self.queues = [deque() for _ in range(CLASSES)]
        self.blocked = [None] * CLASSES
        self.owner = [index] * BUCKETS
        self.issue_seq = [0] * BUCKETS
        self.retire_seq = [0] * BUCKETS
        self.window = [None] * window
        self.free = deque(range(window))
        self.local = deque()
        self.buffers = []
        self.tracking = [deque() for _ in range(PORTS)]
        self.held = deque()
        self.serving = None
        self.stealing = False
        self.port_pointer = 0
        self.counters = [0] * 8
        self.empty_replies = 0

    def queued(self):
        return sum(len(queue) for queue in self.queues)

    def load(self, low, high):
        queued = self.queued()
        if queued == 0:
            return 0
        if queued < low:
            return 1
        if queued < high:
            return 2
        return 3

    def in_flight(self, bucket):
        return (self.issue_seq[bucket] - self.retire_seq[bucket]) % SEQ_MOD

    def allowed(self, bucket, target):
        return self.in_flight(bucket) == 0 or self.owner[bucket] == target

    # issue the head of a class queue to cluster target

    def issue(self, cls, target):
        desc = self.queues[cls][0]
        bucket = bucket_of(desc)
        if not self.allowed(bucket, target):
            return "refused", None
        seq = self.issue_seq[bucket]
        head = self.in_flight(bucket) == 0
        entry = 0
        if not head:
            if not self.free:
                return "wait", None
            entry = self.free.popleft()
            self.window[entry] = WindowEntry(bucket, seq)
        self.owner[bucket] = target
        self.issue_seq[bucket] = (seq + 1) % SEQ_MOD
        self.queues[cls].popleft()
        return "issued", Work(self.index, desc, Tag(bucket, seq, head, entry))

    def fullest_class(self):
        return max(range(CLASSES), key=lambda cls: (len(self.queues[cls]), -cls))

    def end_batch(self, clusters):
        batch = self.serving
        thief = clusters[batch.thief]
        if batch.beats == 0:
            # an empty reply only when the queue has no descriptor or its head is refused to the thief
            queue = self.queues[batch.cls]
            assert not queue or not self.allowed(bucket_of(queue[0]), batch.thief), \
                "empty reply to a grant whose queue head the thief may take"
            self.empty_replies += 1
        buffer = thief.buffers[-1]
        buffer.closed = True
        if not buffer.entries:
            thief.buffers.pop()
        thief.stealing = False
        self.serving = None

    def issue_step(self, clusters):
        if self.serving is not None:
            batch = self.serving
            if not self.queues[batch.cls]:
                self.end_batch(clusters)
                return
            status, work = self.issue(batch.cls, batch.thief)
            if status == "issued":
                clusters[batch.thief].buffers[-1].entries.append(work)
                clusters[batch.thief].counters[2] += 1
                self.counters[3] += 1
                batch.beats += 1
                if batch.beats == BATCH_MAX:
                    self.end_batch(clusters)
                return
            # beats of a batch are consecutive, so a full window ends it after its first beat
            if status == "refused" or batch.beats > 0:
                self.end_batch(clusters)
            if status != "refused":
                return

        # a refused grant leaves the issue slot to local work
        cls = self.local_class()
        if cls is None:
            return
        status, work = self.issue(cls, self.index)
        if status == "issued":
            self.local.append(work)
        elif status == "refused":
            bucket = bucket_of(self.queues[cls][0])
            self.blocked[cls] = (bucket, self.issue_seq[bucket])
            self.counters[4] += 1

    # class that local issue picks, None without a free dispatcher slot or a ready queue
    def local_class(self):
        if len(self.local) >= LOCAL_DEPTH:
            return None
        for cls in range(CLASSES):
            if self.blocked[cls] is None and self.queues[cls]:
                return cls
        return None

    # dispatch one descriptor, batch buffers first

    def dispatch_step(self, ready):
        source = None
        for buffer in self.buffers:
            if buffer.entries:
                source = buffer.entries
                break
        if source is None:
            source = self.local
        if not source:
            return None
        for offset in range(PORTS):
            port = (self.port_pointer + offset) % PORTS
            if ready[port] and len(self.tracking[port]) < TRACK_DEPTH:
                work = source.popleft()
                self.tracking[port].append(work)
                self.port_pointer = (port + 1) % PORTS
                self.buffers = [b for b in self.buffers if b.entries or not b.closed]
                self.counters[0] += 1
                return PORTS * self.index + port, work.desc
        return None

    # completions and retire at the home

    def arrive(self, tag, data):
        if tag.head:
            assert tag.seq == self.retire_seq[tag.bucket], "head completion out of turn"
            self.held.append((tag.bucket, tag.seq, data))
        else:
            entry = self.window[tag.entry]
            assert entry is not None and entry.data is None, "completion for a free or filled entry"
            assert (entry.bucket, entry.seq) == (tag.bucket, tag.seq), "completion for another entry"
            entry.data = data

    def retire_step(self):
        chosen = None
        for index, entry in enumerate(self.window):
            if entry is not None and entry.ready and entry.data is not None:
                chosen = index
                break
        if chosen is not None:
            entry = self.window[chosen]
            bucket, seq, data = entry.bucket, entry.seq, entry.data
            self.window[chosen] = None
            self.free.append(chosen)
        elif self.held:
            bucket, seq, data = self.held.popleft()
        else:
            return None

        assert seq == self.retire_seq[bucket], "retire out of order"
        following = (seq + 1) % SEQ_MOD
        self.retire_seq[bucket] = following
        self.search(bucket, following)
        for cls in range(CLASSES):
            if self.blocked[cls] == (bucket, following):
                self.blocked[cls] = None
        self.counters[1] += 1
        return egress_word(data, bucket, seq)

    def search(self, bucket, seq):
        for entry in self.window:
            if entry is not None and entry.bucket == bucket and entry.seq == seq:
                entry.ready = True


class Scheduler:
    def __init__(self, window=WINDOW, steal_enable=True, steal_low=4, steal_high=16):
        self.clusters = [Cluster(index, window) for index in range(CLUSTERS)]
        self.steal_enable = steal_enable
        self.steal_low = steal_low
        self.steal_high = steal_high
        self.victim_pointer = 0
        self.requests = deque()

    def grant(self, thief, victim):
        self.clusters[victim].serving = Batch(thief, self.clusters[victim].fullest_class())
        self.clusters[thief].buffers.append(BatchBuffer())

    def can_grant(self, thief, victim):
        thief_cluster = self.clusters[thief]
        return (thief != victim and self.clusters[victim].serving is None
                and len(thief_cluster.buffers) < BATCH_BUFFERS)

    # load levels, requests and one victim choice per step

    def steal_step(self, grants):
        for thief, victim in grants:
            if not self.clusters[thief].stealing and self.can_grant(thief, victim):
                self.clusters[thief].stealing = True
                self.clusters[thief].counters[5] += 1
                self.grant(thief, victim)
        if not self.steal_enable:
            return
        levels = [c.load(self.steal_low, self.steal_high) for c in self.clusters]
        for cluster in self.clusters:
            if (levels[cluster.index] <= 1 and not cluster.stealing
                    and len(cluster.buffers) < BATCH_BUFFERS):
                cluster.stealing = True
                cluster.counters[5] += 1
                self.requests.append(cluster.index)
        if not self.requests:
            return
        for offset in range(CLUSTERS):
            victim = (self.victim_pointer + offset) % CLUSTERS
            if levels[victim] == 3 and self.clusters[victim].serving is None:
                thief = self.requests.popleft()
                self.grant(thief, victim)
                self.victim_pointer = (victim + 1) % CLUSTERS
                return

    def step(self, intake=None, ready=None, completions=None, grants=(), egress_ready=None):
        """One cycle at transaction level. ready[p] is pp_desc_ready of processor p,
        completions maps a processor to the completion data it returns, and the
        result lists the events in their order within the cycle."""
        ready = ready if ready is not None else [True] * (CLUSTERS * PORTS)
        completions = completions or {}
        egress_ready = egress_ready if egress_ready is not None else [True] * CLUSTERS
        events = []

        for cluster in self.clusters:
            if egress_ready[cluster.index]:
                word = cluster.retire_step()
                if word is not None:
                    events.append(("egress", cluster.index, word))

        for processor, data in sorted(completions.items()):
            cluster = self.clusters[processor // PORTS]
            tracking = cluster.tracking[processor % PORTS]
            if not tracking:
                cluster.counters[6] += 1
                continue
            work = tracking.popleft()
            self.clusters[work.home].arrive(work.tag, data)

        if intake is not None:
            home = self.clusters[home_of(intake)]
            if len(home.queues[class_of(intake)]) < QUEUE_DEPTH:
                home.queues[class_of(intake)].append(intake)
                events.append(("intake", home.index, intake))

        self.steal_step(grants)

        for cluster in self.clusters:
            cluster.issue_step(self.clusters)

        for cluster in self.clusters:
            presented = cluster.dispatch_step(ready[PORTS * cluster.index:PORTS * (cluster.index + 1)])
            if presented is not None:
                events.append(("present",) + presented)
        return events

    def idle(self):
        return all(
            not c.queued() and not c.local and not c.buffers and not c.held
            and c.serving is None and all(not t for t in c.tracking)
            and all(e is None for e in c.window)
            for c in self.clusters)


# AHB registers, with the ID and the BIST_SRAM_FAIL registers of release 1.1 behind the release
# switch

SRAMS = 6
SRAM_COUNT = CLUSTERS * SRAMS
ID_VALUES = {"1.0": 0x57535301, "1.1": 0x57535302}
ID = 0x000
CONTROL = 0x004
STEAL_LOW = 0x008
STEAL_HIGH = 0x00C
STATUS = 0x010
COUNTER_SELECT = 0x014
COUNTER_VALUE = 0x018
BIST_FAIL = 0x01C
BIST_SRAM_FAIL_LOW = 0x020
BIST_SRAM_FAIL_HIGH = 0x024
STATUS_DONE = 1 << 9


def sram_number(cluster, sram):
    return SRAMS * cluster + sram


class BusError(Exception):
    pass


class Registers:
    def __init__(self, scheduler=None, release="1.0"):
        if release not in ID_VALUES:
            raise ValueError(f"no release {release}")
        self.release = release
        self.scheduler = scheduler or Scheduler()
        self.core_reset()

    def core_reset(self):
        self.scheduler.steal_enable = True
        self.scheduler.steal_low = 4
        self.scheduler.steal_high = 16
        self.counter_select = 0
        for cluster in self.scheduler.clusters:
            cluster.counters = [0] * 8
        self.sweep_done = (1 << CLUSTERS) - 1
        self.bist_withdraw()

    # memory BIST as the core side sees it

    def bist_start(self):
        self.bist_withdraw()
        self.bist_running = True

    def bist_end(self, failed):
        self.bist_running = False
        self.bist_done = True
        self.sram_fail = sum(1 << n for n in failed)

    # request written 0, Test-Logic-Reset or trst_n
    def bist_withdraw(self):
        self.bist_running = False
        self.bist_done = False
        self.sram_fail = 0

    def failed_clusters(self):
        mask = (1 << SRAMS) - 1
        return sum(1 << c for c in range(CLUSTERS) if (self.sram_fail >> (SRAMS * c)) & mask)

    def read(self, address):
        if address & 0x3:
            raise BusError(f"unaligned address {address:03x}")
        if address == ID:
            return ID_VALUES[self.release]
        if address == CONTROL:
            return int(self.scheduler.steal_enable)
        if address == STEAL_LOW:
            return self.scheduler.steal_low
        if address == STEAL_HIGH:
            return self.scheduler.steal_high
        if address == STATUS:
            return (self.sweep_done | self.bist_running << 8 | self.bist_done << 9
                    | (self.failed_clusters() != 0) << 10)
        if address == COUNTER_SELECT:
            return self.counter_select
        if address == COUNTER_VALUE:
            cluster = self.scheduler.clusters[(self.counter_select >> 4) & 0x7]
            return cluster.counters[self.counter_select & 0x7] & 0xFFFFFFFF
        if address == BIST_FAIL:
            return self.failed_clusters()
        if self.release == "1.1" and address == BIST_SRAM_FAIL_LOW:
            return self.sram_fail & 0xFFFFFFFF
        if self.release == "1.1" and address == BIST_SRAM_FAIL_HIGH:
            return self.sram_fail >> 32
        return 0

    def write(self, address, value):
        if address & 0x3:
            raise BusError(f"unaligned address {address:03x}")
        if address == CONTROL:
            self.scheduler.steal_enable = bool(value & 0x1)
        elif address == STEAL_LOW:
            self.scheduler.steal_low = value & 0x3FF
        elif address == STEAL_HIGH:
            self.scheduler.steal_high = value & 0x3FF
        elif address == COUNTER_SELECT:
            self.counter_select = value & 0x77

    # STATUS, both halves and STATUS again, None unless both STATUS reads show done
    def read_sram_fail(self, between=None):
        first = self.read(STATUS)
        low = self.read(BIST_SRAM_FAIL_LOW)
        if between:
            between()
        high = self.read(BIST_SRAM_FAIL_HIGH)
        last = self.read(STATUS)
        if not first & last & STATUS_DONE:
            return None
        return high << 32 | low


@dataclass
class Trace:
    events: list = field(default_factory=list)
    egress: list = field(default_factory=lambda: [[] for _ in range(CLUSTERS)])
    steps: int = 0


def run(descriptors, processor_events, completion_of=default_completion, scheduler=None,
        limit=200000):
    """Feed descriptors one per cycle and let processors act as processor_events(step)
    says: it returns (ready, done, grants), where ready[p] is pp_desc_ready, done
    is the set of processors that return their oldest completion and grants forces
    steals. Runs until every descriptor has left on an egress port."""
    scheduler = scheduler or Scheduler()
    pending = deque(descriptors)
    accepted_by = [deque() for _ in range(CLUSTERS * PORTS)]
    trace = Trace()
    for step in range(limit):
        if not pending and scheduler.idle() and not any(accepted_by):
            trace.steps = step
            return trace
        ready, done, grants = processor_events(step)
        completions = {p: completion_of(accepted_by[p].popleft()) for p in sorted(done) if accepted_by[p]}
        events = scheduler.step(pending[0] if pending else None, ready, completions, grants)
        for event in events:
            trace.events.append((step,) + event)
            if event[0] == "intake":
                pending.popleft()
            elif event[0] == "present":
                accepted_by[event[1]].append(event[2])
            elif event[0] == "egress":
                trace.egress[event[1]].append(event[2])
    raise RuntimeError(f"not drained after {limit} cycles")
