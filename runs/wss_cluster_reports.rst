Cluster partition: report excerpts
==================================

Excerpts from the reports of the routed partition (runs 003, 004 and 010). Times are in
picoseconds.

Congestion at global route
--------------------------

After repair against the global routes, M2 to M6 for signals and M4 to M6 for the clock:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              272820        117168           42.95%             0 /  0 /  0
   M3              393494        150524           38.25%             0 /  0 /  0
   M4              305958         84221           27.53%             0 /  0 /  0
   M5              307509         25985            8.45%             0 /  0 /  0
   M6              215462         41164           19.10%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1495243        419062           28.03%             0 /  0 /  0


Worst setup paths
-----------------

Slow corner, extracted parasitics, by the unit that holds the endpoint:

.. code-block:: text

   unit                              slack  failing
   wss_retire                         12.9        0
   wss_dispatch                       15.4        0
   wss_queues                         76.9        0
   port                              115.8        0
   wss_cluster                       121.6        0
   wss_issue                         143.6        0

   worst paths: slack, start (units and pin), end (units and pin)
        12.9  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[1]$_DFFE_PP_/D
        13.4  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[43]$_DFFE_PP_/D
        13.9  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[33]$_DFFE_PP_/D
        13.9  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[39]$_DFFE_PP_/D
        14.0  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[30]$_DFFE_PP_/D
        14.5  egr_ready                                -> wss_retire wss_output_buffer u_retire.u_egress.out_data[36]$_DFFE_PP_/D

Worst hold paths
----------------

Fast corner, extracted parasitics, after the RVT swaps of the final stage. The flow's timer
still reads -1.0 ps on the scan input of chain 3, where signoff reads +1.2 ps:

.. code-block:: text

      -1.0  u_retire.u_cx_in.entry[1][2]$_DFFE_PP_
       4.7  u_dispatch.g_local[2].value[20]$_DFF_P_
       6.9  u_issue.grant_thief[1]$_DFFE_PP_
       6.9  u_queues.g_queue[3].u_queue.head_reg[57]$_DFFE_PP_
       7.7  u_dispatch.remote_pointer[1]$_SDFFE_PP0P_

Clock arrival
-------------

Source latency of 150 ps included:

.. code-block:: text

   clock arrival of core_clk in ps, source latency included
   corner   group             count      min     mean      max   spread
   fast     all registers      7929    270.5    282.1    305.4     34.9
   fast     macro clock pins     12    295.7    302.6    308.2     12.5
   fast     other registers    6244    270.5    282.8    305.4     34.9
   fast     port registers     1685    274.8    279.7    299.9     25.0
   slow     all registers      7929    355.5    372.5    409.2     53.6
   slow     macro clock pins     12    400.9    408.2    415.6     14.7
   slow     other registers    6244    355.5    373.9    409.2     53.6
   slow     port registers     1685    362.1    367.1    389.8     27.7
