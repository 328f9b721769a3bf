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
func   SS      +12.8      0.0        0              +21.7     0.0       0
func   TT      +74.1      0.0        0              +12.3     0.0       0
func   FF      +100.9     0.0        0              +3.3      0.0       0
shift  SS      +3016.8    0.0        0              +21.7     0.0       0
shift  TT      +3078.1    0.0        0              +12.3     0.0       0
shift  FF      +3104.9    0.0        0              +6.5      0.0       0
mbist  SS      +12.8      0.0        0              +21.7     0.0       0
mbist  TT      +74.1      0.0        0              +12.3     0.0       0
mbist  FF      +100.9     0.0        0              +3.3      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1772  v input external delay
      0.0073    1.1845  v egr_ready (in)
                        ... 4 more steps
      0.0223    1.3997  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.3998  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.3998  data arrival time
                1.4126  data required time
                0.0128  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: u_retire.entry_reserved[14]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_window[21].key[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0005    0.3656  ^ u_retire.entry_reserved[14]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0633    0.4288  v u_retire.entry_reserved[14]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      0.0002    0.4291  v u_retire.g_window[21].key[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4291  data arrival time
                0.4073  data required time
                0.0217  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1111  v input external delay
      0.0052    1.1163  v egr_ready (in)
                        ... 4 more steps
      0.0160    1.2935  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2936  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2936  data arrival time
                1.3677  data required time
                0.0741  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: u_retire.entry_arrived[3]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_window[23].key[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0008    0.3124  ^ u_retire.entry_arrived[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0402    0.3527  v u_retire.entry_arrived[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      0.0215    0.3742  v hold7990/Y (BUFx2_ASAP7_75t_R)
      0.0000    0.3742  v u_retire.g_window[23].key[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3742  data arrival time
                0.3619  data required time
                0.0123  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.0751  v input external delay
      0.0039    1.0790  v egr_ready (in)
                        ... 4 more steps
      0.0129    1.2397  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2398  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2398  data arrival time
                1.3407  data required time
                0.1009  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: pp_desc_ready[2] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[2].u_desc.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
     -0.0350    0.2453  ^ input external delay
      0.0015    0.2468  ^ pp_desc_ready[2] (in)
                        ... 4 more steps
      0.0038    0.3075  v _45793_/Y (AOI21x1_ASAP7_75t_SL)
      0.0000    0.3076  v u_dispatch.g_port[2].u_desc.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3076  data arrival time
                0.3043  data required time
                0.0033  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    7.0622  v input external delay
      0.0073    7.0695  v egr_ready (in)
                        ... 4 more steps
      0.0223    7.2847  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.2848  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.2848  data arrival time
               10.3016  data required time
                3.0168  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9961  v input external delay
      0.0052    7.0013  v egr_ready (in)
                        ... 4 more steps
      0.0160    7.1785  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1786  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1786  data arrival time
               10.2567  data required time
                3.0781  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9601  v input external delay
      0.0039    6.9640  v egr_ready (in)
                        ... 4 more steps
      0.0129    7.1247  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1248  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1248  data arrival time
               10.2297  data required time
                3.1049  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: u_retire.retire_data[11]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_head[1].value[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0003    0.2776  ^ u_retire.retire_data[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0285    0.3061  v u_retire.retire_data[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0147    0.3208  v hold7717/Y (BUFx2_ASAP7_75t_R)
      0.0001    0.3208  v u_retire.g_head[1].value[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3208  data arrival time
                0.3143  data required time
                0.0065  slack (MET)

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
func   SS      +57.7      0.0        0              +13.0     0.0       0
func   TT      +129.9     0.0        0              +11.1     0.0       0
func   FF      +158.8     0.0        0              +3.2      0.0       0
shift  SS      +3192.4    0.0        0              +13.0     0.0       0
shift  TT      +3257.9    0.0        0              +11.1     0.0       0
shift  FF      +3286.8    0.0        0              +3.2      0.0       0
mbist  SS      +57.7      0.0        0              +13.0     0.0       0
mbist  TT      +129.9     0.0        0              +11.1     0.0       0
mbist  FF      +158.8     0.0        0              +3.2      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_regfile.reg_rdata[5]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.0008    0.3225  ^ u_cluster_7/core_clk (wss_cluster)
      0.3999    0.7225  ^ u_cluster_7/sts_data[5] (wss_cluster)
                        ... 11 more steps
      0.0677    1.4023  ^ place16500/Y (BUFx3_ASAP7_75t_L)
      0.0350    1.4373  ^ u_regfile.reg_rdata[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                1.4373  data arrival time
                1.4950  data required time
                0.0577  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[8] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1577  v input external delay
      0.0009    0.1586  v ahb_hwdata[8] (in)
      0.0265    0.1850  v hold23956/Y (BUFx2_ASAP7_75t_R)
      0.0196    0.2047  v input27/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2047  v u_ahb_slave.reg_wdata[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2047  data arrival time
                0.1917  data required time
                0.0130  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[5] (input port clocked by core_clk)
   Endpoint:   u_cluster_5 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.1261  v input external delay
      0.0021    1.1282  v egr_ready[5] (in)
      0.0132    1.1413  v input101/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.1417  v u_cluster_5/egr_ready (wss_cluster)
                1.1417  data arrival time
                1.2715  data required time
                0.1299  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[6] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1189  v input external delay
      0.0006    0.1195  v ahb_hwdata[6] (in)
      0.0171    0.1366  v hold23963/Y (BUFx2_ASAP7_75t_R)
      0.0134    0.1500  v input25/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.1501  v u_ahb_slave.reg_wdata[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.1501  data arrival time
                0.1390  data required time
                0.0111  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[5] (input port clocked by core_clk)
   Endpoint:   u_cluster_5 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.0560  v input external delay
      0.0016    1.0576  v egr_ready[5] (in)
      0.0100    1.0676  v input101/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.0679  v u_cluster_5/egr_ready (wss_cluster)
                1.0679  data arrival time
                1.2267  data required time
                0.1588  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_source[1].data_q[55]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0003    0.2852  ^ u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      0.0386    0.3237  v u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      0.0023    0.3260  v u_batch_xbar.g_source[1].data_q[55]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3260  data arrival time
                0.3227  data required time
                0.0032  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[90] (input port clocked by core_clk)
   Endpoint:   u_cluster_0 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    7.0076  v input external delay
      0.0012    7.0088  v pp_cpl_data[90] (in)
      0.0297    7.0384  v hold25641/Y (BUFx2_ASAP7_75t_R)
      0.0227    7.0611  v input1540/Y (BUFx2_ASAP7_75t_L)
      0.0001    7.0612  v u_cluster_0/pp_cpl_data[90] (wss_cluster)
                7.0612  data arrival time
               10.2536  data required time
                3.1924  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[5] (input port clocked by core_clk)
   Endpoint:   u_cluster_5 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8871  v input external delay
      0.0021    6.8892  v egr_ready[5] (in)
      0.0132    6.9023  v input101/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.9027  v u_cluster_5/egr_ready (wss_cluster)
                6.9027  data arrival time
               10.1605  data required time
                3.2579  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[5] (input port clocked by core_clk)
   Endpoint:   u_cluster_5 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8170  v input external delay
      0.0016    6.8186  v egr_ready[5] (in)
      0.0100    6.8286  v input101/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.8289  v u_cluster_5/egr_ready (wss_cluster)
                6.8289  data arrival time
               10.1157  data required time
                3.2868  slack (MET)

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
func   SS      +17.0       0.0         0              +13.0     0.0       0
func   TT      not judged  not judged  not judged     +11.1     0.0       0
func   FF      not judged  not judged  not judged     +3.2      0.0       0
shift  SS      +3153.9     0.0         0              +16.3     0.0       0
shift  TT      not judged  not judged  not judged     +11.5     0.0       0
shift  FF      not judged  not judged  not judged     +7.7      0.0       0
mbist  SS      +17.0       0.0         0              +13.0     0.0       0
mbist  TT      not judged  not judged  not judged     +11.1     0.0       0
mbist  FF      not judged  not judged  not judged     +3.2      0.0       0
=====  ======  ==========  ==========  =============  ========  ========  ============

The worst path of each row and side follows, times in ps as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[90] (input port clocked by core_clk)
   Endpoint:   u_cluster_0/u_dispatch.g_port[1].u_cpl.entry[0][42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
       720.0    1274.5  v input external delay
         1.2    1275.6  v pp_cpl_data[90] (in)
                        ... 8 more steps
        29.9    1529.8  v u_cluster_0/hold5889/Y (BUFx2_ASAP7_75t_R)
         0.0    1529.8  v u_cluster_0/u_dispatch.g_port[1].u_cpl.entry[0][42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1529.8  data arrival time
                1546.8  data required time
                  17.0  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[8] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     157.7  v input external delay
         0.9     158.6  v ahb_hwdata[8] (in)
        26.5     185.0  v hold23956/Y (BUFx2_ASAP7_75t_R)
        19.6     204.7  v input27/Y (BUFx2_ASAP7_75t_L)
         0.1     204.7  v u_ahb_slave.reg_wdata[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 204.7  data arrival time
                 191.7  data required time
                  13.0  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[6] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     118.9  v input external delay
         0.6     119.5  v ahb_hwdata[6] (in)
        17.1     136.6  v hold23963/Y (BUFx2_ASAP7_75t_R)
        13.4     150.0  v input25/Y (BUFx2_ASAP7_75t_L)
         0.1     150.1  v u_ahb_slave.reg_wdata[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 150.1  data arrival time
                 139.0  data required time
                  11.1  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_source[1].data_q[55]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.3     285.2  ^ u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        38.6     323.7  v u_steal_arbiter.stl_grant_valid[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         2.3     326.0  v u_batch_xbar.g_source[1].data_q[55]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 326.0  data arrival time
                 322.7  data required time
                   3.2  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[90] (input port clocked by core_clk)
   Endpoint:   u_cluster_0/u_dispatch.g_port[1].u_cpl.entry[0][42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6481.0    7026.5  v input external delay
         1.2    7027.7  v pp_cpl_data[90] (in)
                        ... 8 more steps
        29.9    7281.9  v u_cluster_0/hold5889/Y (BUFx2_ASAP7_75t_R)
         0.0    7281.9  v u_cluster_0/u_dispatch.g_port[1].u_cpl.entry[0][42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7281.9  data arrival time
               10435.8  data required time
                3153.9  slack (MET)

``shift`` at SS, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.source_dest[57]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.source_dest[25]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.1     443.0  ^ u_batch_xbar.source_dest[57]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        60.2     503.2  v u_batch_xbar.source_dest[57]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         0.1     503.3  v u_batch_xbar.source_dest[25]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                 503.3  data arrival time
                 486.9  data required time
                  16.3  slack (MET)

``shift`` at TT, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.source_dest[57]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.source_dest[25]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.1     344.9  ^ u_batch_xbar.source_dest[57]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        41.6     386.6  v u_batch_xbar.source_dest[57]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         0.1     386.7  v u_batch_xbar.source_dest[25]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                 386.7  data arrival time
                 375.2  data required time
                  11.5  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: u_cluster_0/u_queues.g_queue[2].u_queue.read_ptr[0]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_cluster_0/u_queues.g_queue[2].u_queue.commit_ptr[0]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.4     307.0  ^ u_cluster_0/u_queues.g_queue[2].u_queue.read_ptr[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        36.4     343.3  v u_cluster_0/u_queues.g_queue[2].u_queue.read_ptr[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         0.4     343.8  v u_cluster_0/u_queues.g_queue[2].u_queue.commit_ptr[0]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                 343.8  data arrival time
                 336.1  data required time
                   7.7  slack (MET)

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at TT, hold:

   The same path as ``func`` at TT.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Generated by ``scripts/timing_modes.py`` (``make handoff-reports``) at commit 222fd0e, from the
signoff outputs and flat timing sessions of run record 027.
