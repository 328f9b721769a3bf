import random
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import wss_model as model  # noqa: E402


def make_stream(rng, count, flows):
    stream = []
    for index in range(count):
        flow = rng.choice(flows)
        cls = (flow >> 3) % model.CLASSES
        stream.append((index + 1) << 13 | cls << 11 | flow)
    return stream


def skewed_flows(rng, count):
    # most flows on two homes, so that the other clusters steal
    flows = set()
    while len(flows) < count:
        home = rng.choice([0, 0, 0, 1, 1, rng.randrange(model.CLUSTERS)])
        flows.add(rng.randrange(model.BUCKETS) << 3 | home)
    return sorted(flows)


def random_processors(rng, ready_rate, done_rate):
    def events(step):
        ready = [rng.random() < ready_rate for _ in range(model.CLUSTERS * model.PORTS)]
        done = {p for p in range(model.CLUSTERS * model.PORTS) if rng.random() < done_rate}
        return ready, done, ()
    return events


# ordering and delivery rules, checked on the port events alone

def check_rules(trace, stream):
    by_data = {model.default_completion(desc): desc for desc in stream}
    assert len(by_data) == len(stream)

    accepted = [event[3] for event in trace.events if event[1] == "intake"]
    assert accepted == stream, "intake order"

    presented = Counter(event[3] for event in trace.events if event[1] == "present")
    assert presented == Counter(stream), "rule 1: presented exactly once"

    left = Counter()
    expected_seq = defaultdict(int)
    for cluster, words in enumerate(trace.egress):
        for word in words:
            data, bucket, seq = model.split_egress(word)
            desc = by_data[data]
            assert model.home_of(desc) == cluster, "rule 1: egress port of the home"
            assert model.bucket_of(desc) == bucket, "egress bucket"
            assert seq == expected_seq[model.flow_of(desc)], "rule 2: retire sequence"
            expected_seq[model.flow_of(desc)] = (seq + 1) % model.SEQ_MOD
            left[desc] += 1
    assert left == Counter(stream), "rule 1: left exactly once"

    intake_order = defaultdict(list)
    for desc in stream:
        intake_order[model.flow_of(desc)].append(desc)
    egress_order = defaultdict(list)
    for words in trace.egress:
        for word in words:
            desc = by_data[model.split_egress(word)[0]]
            egress_order[model.flow_of(desc)].append(desc)
    assert egress_order == intake_order, "rule 2: flow order"

    in_flight = defaultdict(dict)
    for event in trace.events:
        if event[1] == "present":
            cluster = event[2] // model.PORTS
            flow = model.flow_of(event[3])
            for elsewhere in in_flight[flow].values():
                assert elsewhere == cluster, "rule 3: ownership"
            in_flight[flow][event[3]] = cluster
        elif event[1] == "egress":
            desc = by_data[model.split_egress(event[3])[0]]
            del in_flight[model.flow_of(desc)][desc]


def stealing_run(seed, count=500):
    rng = random.Random(seed)
    stream = make_stream(rng, count, skewed_flows(rng, 12))
    scheduler = model.Scheduler(steal_low=2, steal_high=3)
    trace = model.run(stream, random_processors(rng, 0.7, 0.12), scheduler=scheduler)
    return stream, trace, scheduler


@pytest.mark.parametrize("seed", range(12))
def test_rules_on_random_streams(seed):
    stream, trace, scheduler = stealing_run(seed)
    check_rules(trace, stream)
    stolen = sum(cluster.counters[2] for cluster in scheduler.clusters)
    assert stolen > 0


def test_random_streams_meet_refusals_and_small_window():
    refused = 0
    for seed in range(4):
        rng = random.Random(100 + seed)
        stream = make_stream(rng, 400, skewed_flows(rng, 4))
        scheduler = model.Scheduler(window=4, steal_low=2, steal_high=3)
        trace = model.run(stream, random_processors(rng, 0.5, 0.1), scheduler=scheduler)
        check_rules(trace, stream)
        refused += sum(cluster.counters[4] for cluster in scheduler.clusters)
    assert refused > 0


def test_dispatch_and_intake_one_per_cycle():
    flows = [bucket << 3 for bucket in range(64)]
    stream = [(index + 1) << 13 | flows[index % 64] for index in range(2000)]
    scheduler = model.Scheduler(steal_enable=False)

    def events(step):
        return [True] * (model.CLUSTERS * model.PORTS), set(range(model.PORTS)), ()

    trace = model.run(stream, events, scheduler=scheduler)
    check_rules(trace, stream)
    intake_steps = Counter(event[0] for event in trace.events if event[1] == "intake")
    present_steps = Counter(event[0] for event in trace.events if event[1] == "present")
    assert all(intake_steps[step] == 1 for step in range(2000))
    assert all(present_steps[step] == 1 for step in range(10, 2000))


def test_refused_steal_leaves_local_dispatch_running():
    flow = 0x5 << 3
    stream = [(index + 1) << 13 | flow for index in range(3)]

    def events(step):
        ready = [True] * (model.CLUSTERS * model.PORTS)
        done = {0, 1, 2, 3} if step >= 20 else set()
        grants = [(5, 0)] if step == 2 else ()
        return ready, done, grants

    scheduler = model.Scheduler(steal_enable=False)
    trace = model.run(stream, events, scheduler=scheduler)
    check_rules(trace, stream)
    home_presented = [event for event in trace.events if event[1] == "present"]
    assert all(event[2] // model.PORTS == 0 for event in home_presented)
    assert all(event[0] < 20 for event in home_presented)
    assert scheduler.clusters[0].counters[4] == 0


def test_refused_grants_cost_the_victim_no_issue():
    flow = 0x5 << 3
    stream = [(index + 1) << 13 | flow for index in range(600)]

    def events(step):
        ready = [True] * (model.CLUSTERS * model.PORTS)
        grants = [(1 + (step // 8) % 7, 0)] if step >= 16 and step % 8 == 0 else ()
        return ready, set(range(model.CLUSTERS * model.PORTS)), grants

    scheduler = model.Scheduler(steal_enable=False)
    trace = model.run(stream, events, scheduler=scheduler)
    check_rules(trace, stream)
    present_steps = Counter(event[0] for event in trace.events if event[1] == "present")
    assert all(present_steps[step] == 1 for step in range(10, 600))
    assert scheduler.clusters[0].empty_replies > 60
    assert scheduler.clusters[0].counters[3] == 0


# a refused head that local issue would not pick now, because a lower class is ready, stays
# in its queue, and the lower class takes the issue slot

def test_refused_head_behind_a_ready_lower_class_is_not_issued():
    cluster = model.Cluster(0)
    cluster.queues[1].append(1 << 13 | 1 << 11 | 0x5 << 3)
    cluster.queues[0].append(2 << 13 | 0x6 << 3)
    cluster.issue_seq[5] = 1
    cluster.serving = model.Batch(3, 1)
    clusters = [cluster] + [model.Cluster(index) for index in range(1, model.CLUSTERS)]
    clusters[3].buffers.append(model.BatchBuffer())
    cluster.issue_step(clusters)
    assert cluster.serving is None
    assert [work.desc for work in cluster.local] == [2 << 13 | 0x6 << 3]
    assert len(cluster.queues[1]) == 1 and not cluster.queues[0] and cluster.empty_replies == 1


# cluster 1 gives flow 0x41 to thief 2, refuses it to its own issue and blocks class 0, then
# answers a second grant of thief 2 with the queued descriptors and one of thief 3 with an
# empty reply, since the flow is in flight on cluster 2. The last descriptor is refused once
# more when the first retires, because the second batch is then still on cluster 2.

def owned_head_run(scheduler):
    flow = 8 << 3 | 1
    fillers = [(index + 1) << 13 | 2 << 11 | (2 + 4 * index) << 3 | 1 for index in range(4)]
    owned = [(index + 10) << 13 | flow for index in range(5)]
    spacing = [(index + 20) << 13 | (4 * index) << 3 for index in range(15)]
    stream = fillers + owned[:1] + spacing[:3] + owned[1:4] + spacing[3:] + owned[4:]
    thief_ports = set(range(2 * model.PORTS, 3 * model.PORTS))

    def events(step):
        ready = [step >= 10 or p // model.PORTS != 1 for p in range(model.CLUSTERS * model.PORTS)]
        done = {p for p in range(model.CLUSTERS * model.PORTS) if step >= 60 or p not in thief_ports}
        grants = {5: [(2, 1)], 15: [(2, 1)], 25: [(3, 1)]}.get(step, ())
        return ready, done, grants

    trace = model.run(stream, events, scheduler=scheduler)
    return stream, owned, trace


def test_grant_on_a_blocked_queue_brings_the_thiefs_flow():
    scheduler = model.Scheduler(steal_enable=False)
    stream, owned, trace = owned_head_run(scheduler)
    check_rules(trace, stream)
    victim = scheduler.clusters[1]
    presented_on = {event[3]: event[2] // model.PORTS for event in trace.events if event[1] == "present"}
    assert [presented_on[desc] for desc in owned[:4]] == [2, 2, 2, 2]
    assert presented_on[owned[4]] == 1
    assert victim.counters[4] == 2
    assert victim.counters[3] == 4
    assert victim.empty_replies == 1


# planted faults must be caught

def test_rule_check_catches_a_missing_ownership_check(monkeypatch):
    monkeypatch.setattr(model.Cluster, "allowed", lambda self, bucket, target: True)
    caught = 0
    for seed in range(6):
        stream, trace, _ = stealing_run(seed)
        try:
            check_rules(trace, stream)
        except AssertionError as failure:
            assert "rule 3" in str(failure)
            caught += 1
    assert caught > 0


def test_lost_wake_up_never_drains(monkeypatch):
    monkeypatch.setattr(model.Cluster, "search", lambda self, bucket, seq: None)
    with pytest.raises(RuntimeError, match="not drained"):
        stealing_run(0, count=200)


def test_empty_reply_with_a_head_for_the_thief_is_refused(monkeypatch):
    plain_issue = model.Cluster.issue

    def refuse_batches(self, cls, target):
        if target != self.index:
            return "refused", None
        return plain_issue(self, cls, target)

    monkeypatch.setattr(model.Cluster, "issue", refuse_batches)
    with pytest.raises(AssertionError, match="empty reply to a grant"):
        owned_head_run(model.Scheduler(steal_enable=False))


# registers of releases 1.0 and 1.1

def finished_run(release, failed):
    registers = model.Registers(release=release)
    registers.bist_start()
    registers.bist_end(failed)
    return registers


def check_sram_fail(registers, failed):
    expected = sum(1 << n for n in failed)
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == expected & 0xFFFFFFFF, "low half"
    assert registers.read(model.BIST_SRAM_FAIL_HIGH) == expected >> 32, "high half"
    assert registers.read_sram_fail() == expected, "read sequence"


def test_release_1_0_is_the_default():
    registers = finished_run("1.0", [0, 47])
    assert registers.release == "1.0"
    assert registers.read(model.ID) == 0x57535301
    assert registers.read(model.BIST_FAIL) == 0x81
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == 0
    assert registers.read(model.BIST_SRAM_FAIL_HIGH) == 0


def test_release_1_1_id():
    assert model.Registers(release="1.1").read(model.ID) == 0x57535302
    with pytest.raises(ValueError):
        model.Registers(release="1.2")


@pytest.mark.parametrize("sram", [0, 5, 31, 32, 47])
def test_one_failing_sram_sets_its_bit_alone(sram):
    registers = finished_run("1.1", [sram])
    check_sram_fail(registers, [sram])
    assert registers.read(model.BIST_FAIL) == 1 << (sram // model.SRAMS)
    assert registers.read(model.STATUS) == 0x6FF


def test_sram_numbering_follows_bist_status():
    assert model.sram_number(5, 1) == 31
    assert model.sram_number(5, 2) == 32
    assert model.sram_number(7, 5) == 47


def test_every_sram_failing_and_none():
    registers = finished_run("1.1", range(model.SRAM_COUNT))
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == 0xFFFFFFFF
    assert registers.read(model.BIST_SRAM_FAIL_HIGH) == 0x0000FFFF
    check_sram_fail(finished_run("1.1", []), [])


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_writes_to_read_only_and_unmapped_addresses_are_ignored(release):
    registers = finished_run(release, [5, 40])
    before = {address: registers.read(address) for address in range(0, 0x1000, 4)}
    for address in (model.ID, model.STATUS, model.BIST_FAIL, model.BIST_SRAM_FAIL_LOW,
                    model.BIST_SRAM_FAIL_HIGH, 0x028, 0x02C, 0xFFC):
        registers.write(address, 0xFFFFFFFF)
    assert {address: registers.read(address) for address in range(0, 0x1000, 4)} == before
    assert all(before[address] == 0 for address in range(0x028, 0x1000, 4))
    with pytest.raises(model.BusError):
        registers.read(model.BIST_SRAM_FAIL_LOW + 2)


def test_flags_clear_on_withdrawal_and_core_reset():
    registers = finished_run("1.1", [31])
    registers.bist_withdraw()
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == 0
    assert registers.read(model.BIST_SRAM_FAIL_HIGH) == 0
    assert registers.read_sram_fail() is None
    registers = finished_run("1.1", [31])
    registers.core_reset()
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == 0
    assert registers.read(model.STATUS) == 0xFF


def test_flags_read_zero_during_a_run():
    registers = model.Registers(release="1.1")
    registers.bist_start()
    assert registers.read(model.BIST_SRAM_FAIL_LOW) == 0
    assert registers.read(model.BIST_SRAM_FAIL_HIGH) == 0
    assert registers.read_sram_fail() is None


def test_withdrawal_between_the_halves_is_detected():
    registers = finished_run("1.1", range(model.SRAM_COUNT))
    assert registers.read_sram_fail(between=registers.bist_withdraw) is None


def test_check_catches_swapped_halves(monkeypatch):
    plain_read = model.Registers.read

    def swapped(self, address):
        if address == model.BIST_SRAM_FAIL_LOW:
            return plain_read(self, model.BIST_SRAM_FAIL_HIGH)
        if address == model.BIST_SRAM_FAIL_HIGH:
            return plain_read(self, model.BIST_SRAM_FAIL_LOW)
        return plain_read(self, address)

    monkeypatch.setattr(model.Registers, "read", swapped)
    with pytest.raises(AssertionError, match="low half"):
        check_sram_fail(finished_run("1.1", [32]), [32])
