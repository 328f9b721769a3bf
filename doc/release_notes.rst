Release notes
=============

Nene-WSS is handed off as two hardened levels in ASAP7: the partition ``wss_cluster`` and the
top ``wss_top``, which holds eight instances of it. The hand-off package holds, for each level,
the layout, the views for the level above, the final netlist with its parasitics, the
constraints of every mode, the scan chains, the power of the peak workload and the timing
reports of every mode and corner, with a manifest of the whole. It is written from a build on
which both levels have passed their ``signoff run``. It builds nothing, and every file in it
comes from the flow's outputs, from the signoff runs or from the commit named in the manifest.
The release figures are those of the run record that the manifest names.

Release 1.1 (in preparation)
----------------------------

Release 1.1 adds the read-only registers BIST_SRAM_FAIL_LOW (0x020) and BIST_SRAM_FAIL_HIGH
(0x024), which give each SRAM's fail flag from the finished memory BIST run, and the ID
0x57535302, and mends six defects of release 1.0 (README, section Release 1.1). Five are in the
RTL of the partition and the top; the sixth is in the package, whose SDC files are now written
self-contained from the signed-off level (section Contents). The registers were first built as an
ECO on release 1.0's routed top (run records 029 to 031); they are now in the RTL, and the ECO's
files stay in ``eco/`` outside the build. Issue stage 1 also applies the ownership rule to a batch
pick before it takes the table read, so that refused steals cost a loaded victim no issue cycle.
Both levels are laid out again from that RTL (run record 035), which is not finished, and release
1.1 has no package yet.

Release 1.0
-----------

Release 1.0 is commit 3507388, tagged ``v1.0``, built and signed off by run record 028
(*Release 1.0: make release of 3507388*). It was made in one command, from a clean clone of that
commit with an empty build folder::

    make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=028

``make release`` runs, and stops at the first step that fails:

#. ``make signoff SIGNOFF_ARGS=--release``: both levels from synthesis to GDS and their views,
   ``signoff run --release`` at each level (without ``--record``, so that the record check
   judges the run's figures against ``runs/signoff.csv``), and the project's own checks across
   both levels (flat timing in every mode, port skew across the partitions, summed drop), each
   with its fault case;
#. ``make handoff handoff-fault HANDOFF_RECORD=028``: this package, its manifest, and the
   manifest step refusing its four faulty copies;
#. ``make handoff-reports handoff-reports-fault REPORT_RECORD=028``: the IR maps at 1.25 times
   peak power (*IR drop maps at 1.25 times peak power*), the timing table of every mode and
   corner (*Timing in every mode and corner*) and the clock alignment table of the integration
   notes, with their fault cases.

The manifest of that package is committed as ``doc/handoff_manifest.txt``, and the generated
pages in ``doc/`` come from the same build. In run record 028 every step passed, from 20:52 to 00:53 UTC on
2026-12-24: SIGNOFF PASS at both levels under the release bars, every own check, and the package
of 64 files.

Building the package
--------------------

The package is written by ``make handoff`` with the number of the run record that built and
signed off the build folder::

    make handoff HANDOFF_RECORD=028

A build that is not in ``build/``, or whose signoff runs are in other folders, is named by
variables. The command never writes into the build folder, so a read-only build can be packaged
into a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - variable
     - default
     - meaning
   * - ``BUILD``
     - ``build``
     - build folder of the flow and of the signoff runs
   * - ``HANDOFF_RECORD``
     - none, it must be given
     - run record of the build, written into the manifest
   * - ``HANDOFF_COMMIT``
     - ``HEAD``
     - commit of the flow and constraints, written into the manifest, whose constraints the SDC
       files are written from
   * - ``HANDOFF_SIGNOFF_CLUSTER``
     - ``$(BUILD)/signoff/wss_cluster``
     - output folder of the partition's ``signoff run``
   * - ``HANDOFF_SIGNOFF_TOP``
     - ``$(BUILD)/signoff/wss_top``
     - output folder of the top's ``signoff run``
   * - ``HANDOFF_OUT``
     - ``$(BUILD)/handoff``
     - the package
   * - ``HANDOFF_WORK``
     - ``$(HANDOFF_OUT)_work``
     - chain extraction, logs and the fault cases' copies
   * - ``HANDOFF_MANIFEST``
     - ``doc/handoff_manifest.txt``
     - second copy of the manifest, to be committed with the release

The signoff folder of a level must hold the run that passed. When a level's signoff has been run
again after ``make signoff``, for instance after a pending row was removed, that later run's
folder is given.

The target runs three steps. The first reads the scan chains of each level's final database
with ``scripts/handoff_scan.tcl`` in OpenROAD and writes the chain definitions
(``scripts/handoff.py scan``). The second copies every file into the package
(``scripts/handoff.py collect``). The third writes each level's SDC of each mode
(``scripts/handoff.py constraints``, which runs ``scripts/handoff_sdc.tcl`` in OpenSTA): a
session of the level's netlist, Liberty and parasitics at SS, TT and FF sources the mode's
constraints from ``HANDOFF_COMMIT`` as signoff does and writes them with ``write_sdc``, and a
second session in a folder that holds only the package's files of that level reads the written
file and must give the same slacks with no warning from it. The fourth checks the package
against the signoff runs and writes the manifest (``scripts/handoff.py manifest``).

Contents
--------

Each level has a folder of its own name. The table gives the files of ``wss_cluster``, and those
of ``wss_top`` carry its name in the same places.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - file in the package
     - contents
     - written by
   * - ``wss_cluster.gds``
     - layout, streamed by KLayout from the final DEF and the kit's cell GDS. The top's GDS has
       the partition's merged in by cell name. The SRAM has no layout in the kit and stays an
       empty cell.
     - ``make gds`` (``make top-gds``), from ``$(BUILD)/wss_cluster/final.gds``
   * - ``wss_cluster.lef``
     - abstract of the routed block, written by ``write_abstract_lef`` in the typical session.
       The partition's M6 supply pins are cut into 5.4 um pieces by
       ``scripts/split_supply_pins.py``, so that a drop analysis of the level above feeds the
       current along the straps.
     - ``make views`` (``make top-views``), from ``$(BUILD)/wss_cluster/views``
   * - ``wss_cluster_SS.lib``, ``wss_cluster_TT.lib``, ``wss_cluster_FF.lib``
     - timing views written by ``write_timing_model`` from the routed database with its
       extracted parasitics, one corner a session, from the functional constraints without the
       driving cell
     - ``make views`` (``make top-views``), from ``$(BUILD)/wss_cluster/views``
   * - ``wss_cluster.v``
     - final netlist, written by ``write_verilog`` after the final electrical ECO. It holds the
       fill, decap and tap cells, which have no signal pins, and no supply connections.
     - the flow's final stage (``make final``, ``make top-final``), from
       ``$(BUILD)/wss_cluster/final.v``
   * - ``wss_cluster_SS.spef``, ``wss_cluster_TT.spef``, ``wss_cluster_FF.spef``
     - parasitics of each extraction corner of sign-off, extracted by OpenROAD with the kit's
       rules from the final database. The kit's rules hold one process corner, so the three
       files carry the same parasitics.
     - ``signoff run``, ``parasitics/`` of the level's signoff folder
   * - ``wss_cluster.func.sdc``, ``wss_cluster.shift.sdc``, ``wss_cluster.mbist.sdc``
     - constraints of the three modes as signoff applies them, one self-contained SDC each, in ps
       and fF. The file sources nothing, and each port budget names its reference pin
       (integration notes, section Port budgets). Its header gives the SHA-256 of every
       constraint file it was written from and of its own body.
     - ``scripts/handoff.py constraints``, from ``constraints/`` at ``HANDOFF_COMMIT``
   * - ``wss_cluster.scan_chains.txt``
     - scan chain definitions (section Scan chains)
     - ``scripts/handoff.py scan``, from ``$(BUILD)/wss_cluster/final.odb``
   * - ``wss_cluster.power.tsv``
     - power of every instance on the bench's workload run (``+test=workload``), the peak
       workload, in mode ``func`` at TT with the extracted parasitics, in watts
     - ``signoff run``, ``power/instances.tsv`` of the level's signoff folder
   * - ``timing/wss_cluster.MODE_CORNER.setup.rpt`` and ``.hold.rpt``
     - the five worst paths of each path group, with the clock paths expanded, in each mode
       (``func``, ``shift``, ``mbist``) and corner (SS, TT, FF), on the extracted parasitics
     - ``signoff run``, ``timing/MODE/CORNER/`` of the level's signoff folder
   * - ``manifest.txt`` (package root)
     - size and SHA-256 of every file, the commit and the run record (section Manifest)
     - ``scripts/handoff.py manifest``

The top's timing reports and power read each partition by its Liberty view. The power table
lists each instance as OpenSTA gives it, so the partitions of the top stand at zero and each SRAM
at its Liberty power alone. The level's total, which adds each partition's power from its own
signoff run and each SRAM's power from the limits, is the signoff run's figure. The signoff
configurations set no window on the workload run, so activity is counted over the whole run.

Scan chains
-----------

The scan flops are the kit's SDFH flops, which have only an inverting output QN, so every flop
on a chain inverts the data passed to the next one. Buffers and inverters between flops are
followed, and each inverter is counted. A chain definition file gives every chain of the level
in index order, as its final database connects it. It opens with comment lines that name the
database and its SHA-256 and explain the columns.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - line
     - fields
   * - ``chain``
     - index, ``clock`` port, ``scan_in`` port, ``scan_out`` port, ``length`` in flops and
       ``out_inverted`` (1 where the data at ``scan_out`` is the complement of that shifted in
       at ``scan_in``), as name and value pairs
   * - ``flop``
     - position from ``scan_in`` (1 for the first flop), inversion flag and instance name
   * - ``partition``
     - first and last position, inversion flag at the partition's ``scan_in`` pin, instance
       name, the partition's chain definition in the package and the partition's chain index

The inversion flag is 1 where the data at the element's scan input is the complement of the
data at the chain's ``scan_in`` port. The top's chains 0 to 31 pass the partitions' chains, and
its chains 32 to 35 hold its own flops. A flop inside a partition is found in the partition's
own definition, and its flag as seen from the top is the exclusive-or of its own flag and that of
the ``partition`` line. The clock of a chain through a partition is the top port that drives the
partition's chain clock pin.

The chains are traced with the procedures of the flow's scan library (``flow/lib/scan.tcl``),
which stitched them. Each chain is compared with the chain report that the flow writes after
stitching (``$(BUILD)/LEVEL/reports/scan_chains.txt``): flop count, first and last flop, the
partition chains passed, the scan output, the clock, and the parity of the inversions must agree,
or no definition is written.

Manifest
--------

``manifest.txt`` begins with a line that names ``scripts/handoff.py``, then the commit in full,
the run record and the number of files. Each further line gives the SHA-256, the size in bytes and
the path of one file within the package, sorted by path. It holds no date or build path, so the
same build and commit always give the same manifest. The same text is written to
``HANDOFF_MANIFEST``.

The manifest step writes nothing, and removes an earlier manifest, when any of these holds:

* a file of the package is missing or empty
* the report of either level's ``signoff run`` is missing, lists no inputs, or has a verdict other
  than PASS
* a GDS or database that the level's signoff run read, or a constraint file that an SDC was
  written from, is not among that run's inputs, or has another SHA-256 there
* an SDC sources a file or runs a script, was edited after it was written, or does not load
  without a warning in a session of the package's files alone
* a view of the partition that the top's signoff run read has another SHA-256 there

The database is checked through the SHA-256 that its chain definition records. The top's own
abstract and Liberty views are written after the top's signoff run, which does not read them, so
nothing confirms them beyond their presence.

``make handoff-fault`` builds the package and must see the manifest step refuse seven copies of
it: one without ``wss_top/wss_top_SS.lib``, one with an empty hold report, one whose
``wss_top.shift.sdc`` records another func file than the one signoff read, one whose
``wss_top.func.sdc`` has an extra line, one whose ``wss_top.mbist.sdc`` is the commit's own file
(which sources the func file), one whose ``wss_cluster.func.sdc`` names a port that the netlist
lacks, and one checked against a copy of the top's signoff report with the verdict FAIL. It must also see the scan step refuse the partition's chains with
one flop taken out of chain 2. The copies share the package's files by hard links and replace a
file rather than write into it, so the package itself is left intact.
