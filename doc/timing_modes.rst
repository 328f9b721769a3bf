Timing in every mode and corner
===============================

Both levels are timed in the functional mode (func), in scan shift (shift) and in memory BIST
(mbist), each at the slow (SS), typical (TT) and fast (FF) corners, with propagated clocks and
extracted parasitics. Each level alone is timed by signoff's timing check, the top with the
partitions' Liberty views, and both levels flat by the flat timing sessions of the checks across
both levels. Setup is signed off at SS and hold at every corner, but every side that a session
reports is given.

WNS is the least slack of the side, TNS the sum of the negative slacks of its endpoints, both in ps,
and the failing count is the number of endpoints with negative slack. A flat session counts failing
endpoints only on paths through the partitions' ports, so where its WNS is negative the count is a
lower bound. "not judged" marks a side that the session does not time, and "absent" a flat session
that the build does not have. The kit characterises the SRAM at the typical corner only, so every
figure through an SRAM pin is an estimate.

Partition wss_cluster
---------------------

=====  ======  =========  =========  =============  ========  ========  ============
mode   corner  setup WNS  setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  =========  =========  =============  ========  ========  ============
func   SS      +2.1       0.0        0              +21.4     0.0       0
func   TT      +63.5      0.0        0              +12.9     0.0       0
func   FF      +89.5      0.0        0              +2.3      0.0       0
shift  SS      +3006.1    0.0        0              +21.4     0.0       0
shift  TT      +3067.5    0.0        0              +12.9     0.0       0
shift  FF      +3093.5    0.0        0              +5.8      0.0       0
mbist  SS      +2.1       0.0        0              +21.4     0.0       0
mbist  TT      +63.5      0.0        0              +12.9     0.0       0
mbist  FF      +89.5      0.0        0              +2.3      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1772  v input external delay
      0.0075    1.1847  v egr_ready (in)
                        ... 4 more steps
      0.0224    1.4105  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.4106  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.4106  data arrival time
                1.4127  data required time
                0.0021  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint:   u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.3658  v input external delay
      0.0015    0.3673  v scan_in[3] (in)
      0.0426    0.4099  v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      0.0076    0.4175  v u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.4175  data arrival time
                0.3960  data required time
                0.0214  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1111  v input external delay
      0.0053    1.1164  v egr_ready (in)
                        ... 4 more steps
      0.0161    1.3043  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.3043  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.3043  data arrival time
                1.3679  data required time
                0.0635  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: u_retire.retire_data[11]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_head[1].value[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0003    0.3076  ^ u_retire.retire_data[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0380    0.3457  v u_retire.retire_data[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0208    0.3664  v hold7717/Y (BUFx2_ASAP7_75t_R)
      0.0001    0.3665  v u_retire.g_head[1].value[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3665  data arrival time
                0.3535  data required time
                0.0129  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.0756  v input external delay
      0.0040    1.0796  v egr_ready (in)
                        ... 4 more steps
      0.0129    1.2513  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2514  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2514  data arrival time
                1.3408  data required time
                0.0895  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: pp_cpl_data[22] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[0].u_cpl.entry[1][22]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
     -0.0350    0.2447  v input external delay
      0.0006    0.2452  v pp_cpl_data[22] (in)
                        ... 6 more steps
      0.0136    0.3177  v _51377_/Y (AO21x1_ASAP7_75t_R)
      0.0000    0.3177  v u_dispatch.g_port[0].u_cpl.entry[1][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3177  data arrival time
                0.3154  data required time
                0.0023  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    7.0622  v input external delay
      0.0075    7.0697  v egr_ready (in)
                        ... 4 more steps
      0.0224    7.2955  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.2956  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.2956  data arrival time
               10.3017  data required time
                3.0061  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9961  v input external delay
      0.0053    7.0014  v egr_ready (in)
                        ... 4 more steps
      0.0161    7.1893  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1893  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1893  data arrival time
               10.2569  data required time
                3.0675  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9606  v input external delay
      0.0040    6.9646  v egr_ready (in)
                        ... 4 more steps
      0.0129    7.1363  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1364  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1364  data arrival time
               10.2298  data required time
                3.0935  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint:   u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.2797  v input external delay
      0.0008    0.2805  v scan_in[3] (in)
      0.0204    0.3009  v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      0.0073    0.3082  v u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.3082  data arrival time
                0.3024  data required time
                0.0058  slack (MET)

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at TT, setup:

   The same path as ``func`` at TT.

``mbist`` at TT, hold:

   The same path as ``func`` at TT.

``mbist`` at FF, setup:

   The same path as ``func`` at FF.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Top wss_top with the partitions' views
--------------------------------------

=====  ======  =========  =========  =============  ========  ========  ============
mode   corner  setup WNS  setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  =========  =========  =============  ========  ========  ============
func   SS      +48.5      0.0        0              +10.5     0.0       0
func   TT      +114.7     0.0        0              +7.8      0.0       0
func   FF      +144.1     0.0        0              +2.8      0.0       0
shift  SS      +3176.5    0.0        0              +10.5     0.0       0
shift  TT      +3242.7    0.0        0              +7.8      0.0       0
shift  FF      +3272.1    0.0        0              +2.8      0.0       0
mbist  SS      +48.5      0.0        0              +10.5     0.0       0
mbist  TT      +114.7     0.0        0              +7.8      0.0       0
mbist  FF      +144.1     0.0        0              +2.8      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.2585  v input external delay
      0.0028    1.2612  v egr_ready[7] (in)
      0.0189    1.2802  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.2805  v u_cluster_7/egr_ready (wss_cluster)
                1.2805  data arrival time
                1.3290  data required time
                0.0485  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[1] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1548  v input external delay
      0.0008    0.1556  v ahb_hwdata[1] (in)
      0.0263    0.1819  v hold24105/Y (BUFx2_ASAP7_75t_R)
      0.0193    0.2012  v input20/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2013  v u_ahb_slave.reg_wdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2013  data arrival time
                0.1907  data required time
                0.0105  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.1359  v input external delay
      0.0020    1.1379  v egr_ready[7] (in)
      0.0132    1.1511  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.1514  v u_cluster_7/egr_ready (wss_cluster)
                1.1514  data arrival time
                1.2661  data required time
                0.1147  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[1] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1150  v input external delay
      0.0006    0.1156  v ahb_hwdata[1] (in)
      0.0169    0.1325  v hold24105/Y (BUFx2_ASAP7_75t_R)
      0.0132    0.1457  v input20/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.1457  v u_ahb_slave.reg_wdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.1457  data arrival time
                0.1379  data required time
                0.0078  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.0651  v input external delay
      0.0016    1.0666  v egr_ready[7] (in)
      0.0101    1.0767  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0004    1.0770  v u_cluster_7/egr_ready (wss_cluster)
                1.0770  data arrival time
                1.2211  data required time
                0.1441  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_steal_arbiter.req_q[7]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_steal_arbiter.pending[7]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0001    0.3002  ^ u_steal_arbiter.req_q[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      0.0379    0.3381  ^ u_steal_arbiter.req_q[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      0.0166    0.3547  v _39660_/Y (AOI211x1_ASAP7_75t_R)
      0.0001    0.3548  v u_steal_arbiter.pending[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                0.3548  data arrival time
                0.3520  data required time
                0.0028  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    7.0195  v input external delay
      0.0028    7.0222  v egr_ready[7] (in)
      0.0189    7.0412  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    7.0415  v u_cluster_7/egr_ready (wss_cluster)
                7.0415  data arrival time
               10.2180  data required time
                3.1765  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8969  v input external delay
      0.0020    6.8989  v egr_ready[7] (in)
      0.0132    6.9121  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.9124  v u_cluster_7/egr_ready (wss_cluster)
                6.9124  data arrival time
               10.1551  data required time
                3.2427  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8261  v input external delay
      0.0016    6.8276  v egr_ready[7] (in)
      0.0101    6.8377  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0004    6.8380  v u_cluster_7/egr_ready (wss_cluster)
                6.8380  data arrival time
               10.1101  data required time
                3.2721  slack (MET)

``shift`` at FF, hold:

   The same path as ``func`` at FF.

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at TT, setup:

   The same path as ``func`` at TT.

``mbist`` at TT, hold:

   The same path as ``func`` at TT.

``mbist`` at FF, setup:

   The same path as ``func`` at FF.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Both levels flat
----------------

=====  ======  ==========  ==========  =============  ========  ========  ============
mode   corner  setup WNS   setup TNS   setup failing  hold WNS  hold TNS  hold failing
=====  ======  ==========  ==========  =============  ========  ========  ============
func   SS      +2.2        0.0         0              +10.5     0.0       0
func   TT      not judged  not judged  not judged     +7.8      0.0       0
func   FF      not judged  not judged  not judged     +2.8      0.0       0
shift  SS      +3137.1     0.0         0              +28.7     0.0       0
shift  TT      not judged  not judged  not judged     +15.7     0.0       0
shift  FF      not judged  not judged  not judged     +2.8      0.0       0
mbist  SS      +2.2        0.0         0              +10.5     0.0       0
mbist  TT      not judged  not judged  not judged     +7.8      0.0       0
mbist  FF      not judged  not judged  not judged     +2.8      0.0       0
=====  ======  ==========  ==========  =============  ========  ========  ============

The worst path of each row and side follows, times in ps as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
       720.0    1285.7  v input external delay
         2.8    1288.5  v egr_ready[7] (in)
                        ... 5 more steps
        22.4    1531.6  v u_cluster_7/_49156_/Y (AO21x1_ASAP7_75t_SL)
         0.0    1531.6  v u_cluster_7/u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1531.6  data arrival time
                1533.8  data required time
                   2.2  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[1] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     154.8  v input external delay
         0.8     155.6  v ahb_hwdata[1] (in)
        26.3     181.9  v hold24105/Y (BUFx2_ASAP7_75t_R)
        19.3     201.2  v input20/Y (BUFx2_ASAP7_75t_L)
         0.0     201.3  v u_ahb_slave.reg_wdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 201.3  data arrival time
                 190.7  data required time
                  10.5  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[1] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     115.0  v input external delay
         0.6     115.6  v ahb_hwdata[1] (in)
        16.9     132.5  v hold24105/Y (BUFx2_ASAP7_75t_R)
        13.2     145.7  v input20/Y (BUFx2_ASAP7_75t_L)
         0.0     145.7  v u_ahb_slave.reg_wdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 145.7  data arrival time
                 137.9  data required time
                   7.8  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_steal_arbiter.req_q[7]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_steal_arbiter.pending[7]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.1     300.2  ^ u_steal_arbiter.req_q[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        37.9     338.1  ^ u_steal_arbiter.req_q[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        16.6     354.7  v _39660_/Y (AOI211x1_ASAP7_75t_R)
         0.1     354.8  v u_steal_arbiter.pending[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                 354.8  data arrival time
                 352.0  data required time
                   2.8  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6481.0    7039.7  v input external delay
         2.8    7042.5  v egr_ready[7] (in)
                        ... 5 more steps
        22.4    7285.6  v u_cluster_7/_49156_/Y (AO21x1_ASAP7_75t_SL)
         0.0    7285.7  v u_cluster_7/u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7285.7  data arrival time
               10422.8  data required time
                3137.1  slack (MET)

``shift`` at SS, hold:

.. code-block:: text

   Startpoint: u_cluster_1/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_cluster_1/u_bist.expect_bit$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.4     496.7  ^ u_cluster_1/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        54.8     551.5  v u_cluster_1/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         0.0     551.6  v u_cluster_1/u_bist.expect_bit$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                 551.6  data arrival time
                 522.8  data required time
                  28.7  slack (MET)

``shift`` at TT, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.source_dest[48]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_steal_arbiter.thief_mask[1]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.5     371.5  ^ u_batch_xbar.source_dest[48]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        40.7     412.2  v u_batch_xbar.source_dest[48]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         0.1     412.3  v u_steal_arbiter.thief_mask[1]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                 412.3  data arrival time
                 396.6  data required time
                  15.7  slack (MET)

``shift`` at FF, hold:

   The same path as ``func`` at FF.

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at TT, hold:

   The same path as ``func`` at TT.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Generated by ``scripts/timing_modes.py`` (``make handoff-reports``) at commit 99825d1, from the
signoff outputs and flat timing sessions of run record 026.
