Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. Each finding below is a
failing case worked through the plan, with the fix taken and the test or run
that covers it. A second review of the plan gave the cases marked S1 to S5, and the review of
the release 1.1 plan (a functional ECO that adds the per-SRAM BIST result
registers) gave those marked E1 to E4. Those four cover the ECO as it was built and signed off
in run records 030 and 031; the registers were later taken into the RTL and both levels laid out
again with the defect fixes of release 1.1, so the ECO no longer runs in the build.
The review of the stage-1 ownership check of batch picks (release 1.1, plan section Issue
pipeline) gave the cases marked P1 to P9.
Findings of the protocol models are marked M and are described in *Protocol
models*.

Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one merged retire port, eight clusters that each dispatch one
       descriptor a cycle retire only once in eight cycles. Dispatch falls to
       about 150 to 190 per 1,000 cycles and the peak workload never occurs.
     - high
     - Each cluster has its own egress port beside its processor ports.
     - ``workload`` (dispatch_per_kcycle with every cluster retiring);
       ``backpressure``
   * - R2
     - Stage 1 pops two picks before stage 2 refuses the first. With a full
       queue the intake overwrites the freed slots, or the second pick
       overtakes the first of the same flow, and priority keeps picking the
       blocked queue.
     - high
     - Read pointer and free count are committed at stage 2. A refusal
       flushes later picks of the queue, rewinds it and blocks it on (bucket,
       sequence) until R reaches that sequence. Stage 1 skips blocked queues.
     - ``refuse``; pipeline model
   * - R3
     - The retire of (b, s) searches the window for (b, s + 1) in the cycle in
       which stage 2 of (b, s + 1), still seeing the old R, reserves an entry.
       The entry never retires, and after 32 such cases issue stops.
     - high
     - Stage 2 bypasses the R write of the same cycle, and the retire search
       also matches the entry being reserved in that cycle.
     - pipeline model; ``align``; the scoreboard's bound on the time until
       every completion leaves the egress port
   * - R4
     - After power-up or a core reset, D and R hold random or stale counts, so
       a bucket is refused for ever or takes window entries that never
       retire. Scan and BIST corrupt the tables the same way. A reset flop
       behind a disabled clock gate is not reset.
     - high
     - A sweep writes zero to D and R after every core reset while no port
       accepts a transfer. A core reset is required after ``shift`` and
       ``mbist``. The clock-gate wrapper is enabled during reset.
     - ``reset_core``; gate-level runs from random starts; four-state
       simulation after reset
   * - R5
     - With ``core_rst_n`` alone asserted, a waiting AHB write lands after the
       reset. With ``hresetn`` alone, a stale acknowledge returns the previous
       read's data in the first cycle after reset. The BIST control between
       ``tck`` and ``core_clk`` fails the same way.
     - high
     - Four-phase handshake, each side cleared on a synchronized copy of the
       other side's reset, ERROR response while the core is in reset, minimum
       reset lengths from the round trip.
     - ``reset_core``, ``reset_fabric``, ``reset_tap`` (all three at minimum length, alone and together)
   * - R6
     - A victim whose ports accept one descriptor in ten cycles holds committed
       local work in stages 2 and 3, so the first stolen descriptor arrives
       about 30 cycles after the request.
     - medium
     - Stage 1 picks local work only with a free dispatcher slot counted over
       stages 1 to 3, and batches have their own output register.
     - ``steal`` (status counter 7 at most 12 with stalled victim ports)
   * - R7
     - A chained retire and an arriving head completion both want to retire
       in one cycle, which needs two R writes and two egress slots.
     - medium
     - One retire per cycle. The chained retire wins and the head completion
       waits. Chains wait only on the retire port and on completions already
       in the window.
     - pipeline model; ``align``; RTL assertion that at most one window
       entry is selected for retire in a cycle
   * - R8
     - With alternating bumps at 50 um, each rail's bump feeds about
       5,000 um2, and the top alone comes near 2.2% against a 1.55% share.
     - high
     - Split of 0.40% for the partition and 1.75% for the top (2.15% of
       0.7 V at 1.0 times power). M8 and M9 straps sized from a grid-only IR
       run on the floorplan.
     - grid-only IR run; signoff ``ir`` at both levels; the summed IR script
   * - R9
     - The macro's Liberty carries 1.345 pJ per clock edge, and signoff adds
       the 2.0 mW estimate on top, so each SRAM counts 6.8 mW.
     - medium
     - A run-time copy of the Liberty with internal power zeroed, named under
       ``[[macro]]`` at both levels, built by make.
     - signoff ``power`` report (2.0 mW for each SRAM)
   * - R10
     - The spine was sized at 60 um on M4 and M6, but the buses run on M6
       along the spine, which needs over 130 um at 60% use.
     - medium
     - One broadcast intake bus; crossbar bisection on M6 at 80% use; no M6
       straps in the spine.
     - top global route and congestion map; floorplan check script
   * - R11
     - The named storage alone is about 5,400 scan flops, which leaves no
       area for logic in the first estimate.
     - medium
     - 3,500 um2 of cells per partition until measured area fixes the outline
       at RTL freeze.
     - cell area at first synthesis and after scan insertion (run table)
   * - S1
     - Power-up with ``tck`` idle: a pulse on ``trst_n`` cannot reset a TAP
       with synchronous reset, and a BIST request flop that came up at 1
       starts BIST during traffic.
     - high
     - The TAP and the ``tck`` side of the BIST control are reset
       asynchronously by ``trst_n``. After a core reset a BIST request is
       ignored until it has been seen low.
     - ``reset_tap``
   * - S2
     - After a core reset, a processor that was not reset returns the
       completion of old work, which is matched to the tag of new work.
     - medium
     - The processors must be reset with ``core_rst_n`` (interface
       specification, Resets). A completion at a port with an empty tracking
       FIFO is dropped and counted in status counter 6. The case with newer
       work outstanding cannot be detected.
     - ``reset_core`` (processors reset with the core); ``directed`` (counter 6)
   * - S3
     - A refused steal marks the victim's queue blocked, so the victim stops
       dispatching its own flow until its work retires.
     - medium
     - A refused steal only ends the batch and rewinds the queue. Only a local
       refusal blocks the queue.
     - ``refuse``
   * - S4
     - The 65% port budgets do not say from which clock arrival they count.
     - medium
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes state the clock latency that processors
       must be aligned to.
     - signoff ``timing`` (port budgets, clocks)
   * - S5
     - Out-of-order completions take two retire slots, so a cluster sustains
       only 667 completions per 1,000 cycles.
     - high
     - A non-head arrival only fills its window entry and can enter in the
       same cycle as a chained retire. Head completions that lose the retire
       slot wait in a small queue. With one arrival a cycle, each arrival that
       only fills its entry still left the slot empty, and a victim whose
       stolen work came back out of order issued 960 per 1,000 cycles: the
       pipeline takes a head completion and another completion each cycle,
       and retires an arrival straight from its arrival register.
     - ``order`` at sustained rate (1,013 completions per 1,000 cycles) and
       ``stolen_completions_out_of_order``; pipeline model
   * - M2
     - Without the R bypass of the current cycle, a local pick refused in the
       cycle in which R reaches the blocking sequence blocks its queue on a
       sequence that has already retired. The reservation match does not
       help.
     - high
     - The stage-2 bypass covers the R write of the current cycle.
     - pipeline model (fault case); ``align`` (M2 scenario)
   * - M5
     - With that bypass in place, the retire search's match on a reservation
       of the same cycle is never used in the plan's timing. The RTL writes a
       reserved entry one cycle after stage 2, so it matches pending
       reservations instead, and there the match is needed.
     - low
     - Kept in the RTL as the plan states, with the pending-reservation match.
       Mutants of the unused term may survive.
     - pipeline model (invariant)
   * - M6
     - Batch beats are consecutive, so a batch cannot wait for a window entry
       after its first beat, and the plan named no such end.
     - low
     - A batch also ends when the home's window is full (interface
       specification, Steal control).
     - message and pipeline models; ``align`` (window pressure)
   * - M7
     - A lost wake-up of a blocked queue clears only when the flow's sequence
       wraps, so a run that only waits for the drain can miss it.
     - medium
     - The testbench bounds the time from the last earlier descriptor of a
       blocked flow leaving the egress port to the queue being served again.
     - ``refuse`` and every run (progress bound of the scoreboard)
   * - E1
     - The ECO adds about 80 cells to the routed top (179 with the buffers
       on its long branches, run record 031). A detailed route that
       keeps the untouched wires has not converged on this project, and the
       one that converges routes every signal net again within its guides, so
       parasitics move on paths that the ECO never touches. Release 1.0 has
       +0.1 ps of hold at FF, +4.8 ps of flat setup and a slew of 318.2 ps
       against 320 ps, so a goal of no worse than 1.0 fails outside the change.
     - high
     - A route that keeps the untouched wires is tried for six passes and kept
       only with no violation left; otherwise the whole top is routed again
       within its guides. Fill, extraction and release 1.0's final swaps of
       flavour run again inside the ECO. The ECO is judged by the locked
       limits and flat timing, not by release 1.0's figures.
     - signoff run of ``wss_top_eco1`` (slack, slew, capacitance); flat timing
       on the ECO'd top; the before-and-after table of its run record. Run
       record 030: on release 1.0's routed top the trial converged in its six
       passes (1,317 violations to 0) and was kept; signoff then passed
       ``slack`` but failed ``electrical`` on the new branches from x1 flop
       outputs. Run record 031: with a buffer beside each far flop and one
       half-way, the trial converged again (1,471 to 0) and was kept; signoff
       of ``wss_top_eco1`` passed, slack 54 of 54 (setup +47.8 ps, hold
       +0.3 ps), electrical 19 of 19 (worst slew 318.2 ps, release 1.0's net),
       and flat timing on the ECO'd top passed (setup +5.2 ps, hold +0.3 ps)
   * - E2
     - The new registers do not hold the last BIST run. The fail flags clear
       when the request is withdrawn (a write of 0 to the TAP's BIST control,
       Test-Logic-Reset, ``trst_n``) and on ``core_rst_n``, and they load one
       cycle before done rises, while the two halves take two AHB transfers.
     - medium
     - The result is valid only while STATUS[9] reads 1. The interface
       specification lists every clearing event and the read sequence STATUS,
       low half, high half, STATUS. Holding the result longer would need new
       flops, which the ECO does not add.
     - patched testbench at RTL and on both netlists: reads during and after a
       run, after the request falls, after each reset, and a read whose halves
       straddle the request falling
   * - E3
     - A configuration whose start and final databases are both release 1.0's
       judges the unchanged layout, cannot run ``frozen``, and runs the
       equivalence, RTL, bench and gate simulation on 1.0's netlist and RTL,
       so the new registers are never tested and the new ID fails equivalence.
     - medium
     - The ECO writes its own database and GDS. ``wss_top_eco1`` names them,
       the patched copy's synthesis and its design description, and sets its
       ``[frozen]`` start to release 1.0's final top database.
     - signoff run of ``wss_top_eco1`` with ``frozen``, ``equiv``, ``rtl``,
       ``bench`` and ``gatesim`` judged on the new files: all passed in run
       record 031 (frozen 6 of 6 against release 1.0's final top, bench 17 of
       17, gatesim 24 of 24 on the ECO's final netlist)
   * - E4
     - The release signs off without recording, and ``runs/signoff.csv`` has
       no row for ``wss_top_eco1``, so its record check cannot run.
     - low
     - One recorded run of ``wss_top_eco1`` is committed before the release
       run. The ECO's own goals stay in its configuration beside the locked
       limits.
     - the release run's record check on ``wss_top_eco1``. Run record 031:
       the first passing run of ``wss_top_eco1`` was recorded, 18 figures in
       ``runs/signoff.csv`` (commit c9c9268), and a ``--release`` run of the
       same build passed its record check, 20 of 20. The ECO now runs only at
       commit 20cd551, whose ``runs/signoff.csv`` keeps those 18 figures; the
       record of later commits holds only the levels that ``make signoff``
       builds, ``wss_cluster`` and ``wss_top``
   * - P1
     - A take and the flag-clearing retire of one bucket fall in one cycle (a
       local pick of (b, s + 1) in stage 2 with R reaching s + 1 by the
       bypass). If the clear won, the flag would read clear with work in
       flight, and a thief could be given the flow.
     - high
     - The take wins, in the flags, in the head copies and in the owner
       entries (a drop in the cycle of a thief's take does not remove its
       entry).
     - assertion of every flag against D and R shadows in all twelve runs;
       pipeline model
   * - P2
     - A local pick of the batch's queue in stage 2 is refused and flushes the
       first batch pick behind it, in a cycle in which local issue could have
       picked a lower queue.
     - high
     - The first pick waits one cycle while stage 2 holds a local pick of its
       queue and local issue would pick another queue.
     - assertion that no batch pick is flushed in a cycle that local issue
       could have used, in all twelve runs
   * - P3
     - The plan's stage 1 named a free window entry for local picks only, so a
       batch pick of an owned flow could reach stage 2 with the window full.
     - high
     - A batch pick needs a free window entry, as a local pick does (as the
       RTL already had it); the plan now says so.
     - assertion that a window reservation finds a free entry; ``align``
       (window pressure)
   * - P4
     - The one-cycle wait for a descriptor of the head's flow in stage 2
       repeats when local issue picks the flow from two classes in turn,
       which moves the first beat past 12 cycles.
     - medium
     - A grant waits at most once, and the head is refused when the case
       meets it again (listed among the conservative cases).
     - no directed case of a flow in two classes; the steal latency check
       covers the bound without that case (``steal`` run, 10 cycles)
   * - P5
     - A head that stays in flight on the victim keeps its queue the fullest,
       so thieves get only empty replies while stealable work waits behind it
       and in other queues.
     - medium
     - None. A batch is taken from the fullest queue's head, as the interface
       specification states, and release 1.0 behaves the same; choosing
       another queue would be a new feature.
     - not covered
   * - P6
     - The conservative cases were misstated (the kept owner is not refused
       when its flow's last work retires in the pick's cycle) and incomplete.
     - low
     - The plan and the interface specification state the rule as the flags
       stood at the end of the cycle before the pick, and list the three
       cases.
     - review of the documents
   * - P7
     - A free-first entry choice with a 3-bit pointer cannot replace the
       oldest entry.
     - low
     - The plan names a round-robin pointer, as the RTL has it.
     - review of the documents
   * - P8
     - The plan stated no reset of the flags, owner entries and head copies.
     - low
     - The flags clear during the sweep, a core reset frees the entries, and
       the copies are computed in every cycle.
     - assertion of every flag against the shadows from the first reset
       (``reset_core`` run resets mid-traffic)
   * - P9
     - The head copy could be read as registered only when the head register
       loads, which would leave it stale while the head waits.
     - low
     - The plan states that each copy is computed in every cycle.
     - review of the documents
