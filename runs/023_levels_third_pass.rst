Checks across both levels on the third pass (partition of run 021, top of run 022)
==================================================================================

Run inside ``make signoff`` in the clean clone of commit ee86674, on the partition's signoff
output (run 021) and the top's first signoff output (run 022). ``make -j 2 flat-timing`` was
started by hand in the same folder once the top's signoff had written its netlist and
parasitics, and ``make signoff``'s own step then found its results up to date.

.. code-block:: text

   mode   cnr side          WNS            TNS        worst path
   func   SS  setup        -4.0          -30.5  FAIL  pp_cpl_valid[28] -> u_cluster_7/u_dispatch.g_port[0].u_cpl.entry[0][4]$_DFFE_PP_/D
   func   SS  hold         15.8            0.0  pass  ahb_hwdata[4] -> u_ahb_slave.reg_wdata[4]$_DFF_P_/D
   func   FF  hold          5.4            0.0  pass  ahb_hwdata[0] -> u_ahb_slave.reg_wdata[0]$_DFF_P_/D
   shift  FF  hold          8.8            0.0  pass  u_cluster_1/...u_desc.entry[0][39]$_DFFE_PP_/QN -> ...out_data[35]$_DFFE_PP_/SI
   func   SS  setup  top to partition         12424      21       -4.0
   func   FF  hold   top to partition         12424       0       17.3
   port skew across the partitions: 16.5 ps ...; 0 of 13448 over
   VDD        1.476      2.023      3.499      4.374     19.000  pass
   VSS        1.312      2.098      3.410      4.263     19.000  pass

Setup misses by 4.0 ps on 21 endpoints (-13.2 ps on 120 in run 019). The ready inputs now
pass: the top's flow repaired them against 45 ps more than their budget, and no hold buffer
stands on them. What is left is the same mechanism on the completion valid inputs, which the
flow's tighter budget did not cover: ``pp_cpl_valid[28]``'s budget register is
``u_cluster_4/u_retire.g_window[2].data[21]``, behind a retire window's clock gate, at 559.2 ps
late-derated, and the input passes an RVT BUFx2 at the top (31.3 ps) and, in ``u_cluster_7``,
a port buffer, an AND3, a BUFx10 with 49 loads and a 30.4 ps hold buffer before the completion
entry. The next change is to extend the top flow's tighter budget to ``pp_cpl_valid``,
``pp_cpl_data`` and ``egr_ready``; it is not made in this pass.

Hold is met in every mode (+5.4 ps at FF, +8.8 ps in shift). The partitions' port registers
average 520.3 ps after the top's clock port at SS, 324.7 ps of it up to their clock pins, and
lie within 16.5 ps of that mean (limit 55.6). The summed static drop at 1.25 times power is
4.4 mV on VDD and 4.3 mV on VSS against 19 mV. Each script refused its fault cases.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (commit 70aae41)
     - this run (commit ee86674)
   * - flat setup WNS at SS (func, mbist)
     - -13.2 ps, 120 endpoints (ready inputs)
     - -4.0 ps, 21 endpoints (completion valid inputs)
   * - flat hold WNS at FF (func / shift)
     - +0.6 / +7.5 ps
     - +5.4 / +8.8 ps
   * - port register skew across the partitions at SS
     - 20.7 ps
     - 16.5 ps
   * - summed drop at 1.25 times power, VDD / VSS
     - 4.6 / 4.3 mV
     - 4.4 / 4.3 mV
