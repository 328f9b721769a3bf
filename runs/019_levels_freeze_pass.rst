Checks across both levels on the signoff outputs of runs 017 and 018
=====================================================================

``make flat-timing``, then ``make -k port-skew-levels ir-sum levels-faults`` (the first target
stops make on its FAIL), read the two signoff output folders of commit 70aae41: both final
netlists, each partition copy with the partition's extracted parasitics, and the drop maps of
both ``ir`` checks, in OpenSTA with 4 threads (26 minutes for the flat timing, 3 for the rest).

.. code-block:: text

   mode   cnr side          WNS            TNS        worst path
   func   SS  setup       -13.2         -609.3  FAIL  pp_desc_ready[9] -> u_cluster_2/u_dispatch.g_port[1].u_desc.out_data[43]$_DFFE_PP_/D
   func   SS  hold          7.4            0.0  pass  ahb_hwdata[8] -> u_ahb_slave.reg_wdata[8]$_DFF_P_/D
   func   FF  hold          0.6            0.0  pass  u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_/QN -> u_batch_xbar.g_source[1].data_q[22]$_DFF_P_/SI
   shift  FF  hold          7.5            0.0  pass  u_cluster_0/u_dispatch.g_port[1].u_desc.entry[0][39]$_DFFE_PP_/QN -> ...out_data[35]$_DFFE_PP_/SI
   func   SS  setup  top to partition         12424     120      -13.2
   func   SS  setup  partition to top          4946       0       98.4
   port skew across the partitions: 20.7 ps (...); 0 of 13448 over
   VDD        1.476      2.222      3.698      4.622     19.000  pass
   VSS        1.312      2.095      3.407      4.259     19.000  pass

Flat timing
-----------

Hold is met in every mode (-11.9 ps at FF and -14.3 ps in shift in run 016), and setup misses
by 13.2 ps on 120 endpoints (-31.1 ps on 3,040). Every miss is still a processor ready input
into the descriptor buffer. The worst path shows three causes, of which the partition's
budget of 775 ps covered only the first:

* The budget's register in the flat design is ``u_cluster_1/u_retire.g_window[4].data[9]``,
  behind a retire window's clock gate, at 549.9 ps with the late derate; the capture flop in
  ``u_cluster_2`` is clocked at 477.9 ps with the early derate. That is 72 ps of the period,
  against the 35 ps that the partition's budget allows for.
* The top's hold repair put a BUFx2 (``hold25173``, 29.8 ps at SS) on ``pp_desc_ready[9]``
  ahead of its port buffer, against the hold requirement of the partition's fast view.
* ``u_cluster_2`` is among the partitions whose trees run early (3.2 ps before the mean).

Inside the partition the ready drives a BUFx6f with 67 loads (44.5 ps) and an RVT OA211
(100.6 ps). The partition alone met these paths with 5.6 ps to spare (run 017).

Port registers and drop
-----------------------

The partitions' port registers are clocked 511.7 ps after the top's ``core_clk`` pin at SS on
average, 316.1 ps of it up to the partition clock pins and 195.6 ps inside, and all 13,448 lie
within 20.7 ps of that mean (limit 55.6 ps). The partitions' means spread over 18.5 ps,
u_cluster_3 and u_cluster_7 earliest. The top's registers average 492.8 ps, 18.9 ps ahead;
none of its 4,124 spine registers is more than 55.6 ps from the common mean. The summed static
drop at 1.25 times power is 4.6 mV on VDD and 4.3 mV on VSS against 19 mV (7.0 and 5.2 mV in
run 016).

Each script refused its fault case: a top with u_cluster_3's clock pin left open and an
unconstrained endpoint added in shift mode (flat timing), a port register 10 ns late (port
skew), and a drop file over the limit, one with a short line and a missing one (drop sum).

.. list-table::
   :header-rows: 1

   * - figure
     - run 016 (commit fb051e7)
     - this run (commit 70aae41)
   * - flat setup WNS at SS (func, mbist)
     - -31.1 ps, 3,040 endpoints
     - -13.2 ps, 120 endpoints
   * - flat hold WNS at FF (func, mbist / shift)
     - -11.9 / -14.3 ps
     - +0.6 / +7.5 ps
   * - port register skew across the partitions at SS
     - 19.7 ps
     - 20.7 ps (limit 55.6)
   * - summed drop at 1.25 times power, VDD / VSS
     - 7.0 / 5.2 mV
     - 4.6 / 4.3 mV (limit 19)
