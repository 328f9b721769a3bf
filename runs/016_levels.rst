Checks across both levels on the signoff outputs of runs 013 and 015
====================================================================

``make flat-timing port-skew-levels ir-sum levels-faults`` read the two signoff output folders:
both final netlists, each partition copy with the partition's extracted parasitics, and the
drop maps of both ``ir`` checks. The six flat sessions (three modes at SS and FF) and twelve
sessions of each level alone ran in OpenSTA with 4 threads, two at a time.

.. code-block:: text

   mode   cnr side          WNS            TNS        worst path
   func   SS  setup       -31.1       -29951.4  FAIL  pp_desc_ready[28] -> u_cluster_7/u_dispatch.g_port[0].u_desc.entry[0][1]$_DFFE_PP_/D
   func   FF  hold        -11.9         -127.1  FAIL  pp_desc_ready[4] -> u_cluster_1/u_dispatch.ev_presented[0]$_SDFF_PN0_/D
   shift  FF  hold        -14.3         -235.2  FAIL  pp_desc_ready[4] -> u_cluster_1/u_dispatch.ev_presented[0]$_SDFF_PN0_/D
   func   SS  setup  top to partition         12424    3040      -31.1
   func   SS  setup  partition to top          4946       0       89.7
   port skew across the partitions: 19.7 ps (...); 0 of 13456 over
   VDD        3.197      2.413      5.610      7.013     19.000  pass
   VSS        2.097      2.027      4.124      5.155     19.000  pass

Flat timing
-----------

Every miss is on a processor ready input (``pp_desc_ready`` and ``egr_ready``) into a
partition; paths from the partitions to the top keep 89.7 ps of setup and 23.1 ps of hold. The
top timed with the partition's Liberty view read setup as met on the same paths, and the two
figures differ for two reasons that the worst path shows:

* The port budget counts from the register nearest the mean clock arrival. In the flat design
  that register lies inside a partition, whose clock arrives 580 ps after the pin with the late
  derate, against 518 ps for the top's own registers that the top alone is judged from.
* The 5% derate applies to the whole 580 ps of clock path from the pin, late at the budget's
  register and early at the capture flop, with no common path to credit. The partition alone
  derates only its own 225 ps.

Inside the partition each ready drives a BUFx10 with a fanout of 59 to the load enables of the
descriptor buffer, behind a NOR2, an OA21 and after it a NOR2 and an AO21, all RVT. The hold
misses at FF are the other side of the same skew: the top's shortest path from the port to the
partition pin is one buffer.

The shift mode leaves every scan flop's SI pin unconstrained at each level alone as in the
flat design (5,618 at the top, 4,776 in each partition), and the check found no endpoint
unconstrained beyond those.

Port registers and drop
-----------------------

The partitions' port registers are clocked 538.0 ps after the top's ``core_clk`` pin at SS
on average, 344.5 ps of it up to the partition clock pins and 193.5 ps inside, and all 13,456
lie within 19.7 ps of that mean (limit 55.6 ps). The partitions' means spread over 21.8 ps,
u_cluster_3 and u_cluster_7 earliest. The top's registers average 518.2 ps, 19.8 ps ahead.
The summed static drop at 1.25 times power is 7.0 mV on VDD and 5.2 mV on VSS against 19 mV.

Each script refused its fault case: a top with u_cluster_3's clock pin left open and an
unconstrained endpoint added in shift mode (flat timing), a port register 10 ns late (port
skew), and a drop file over the limit, one with a short line and a missing one (drop sum).

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - flat setup WNS at SS (func, mbist)
     - -31.1 ps, 3,040 endpoints
     - 0
   * - flat hold WNS at FF (func, mbist / shift)
     - -11.9 / -14.3 ps
     - 0
   * - port register skew across the partitions at SS
     - 19.7 ps
     - 55.6 ps
   * - summed drop at 1.25 times power, VDD / VSS
     - 7.0 / 5.2 mV
     - 19 mV
