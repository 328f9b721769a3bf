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
func   SS      +8.5       0.0        0              +22.1     0.0       0
func   TT      +69.7      0.0        0              +12.1     0.0       0
func   FF      +96.4      0.0        0              +3.8      0.0       0
shift  SS      +3012.5    0.0        0              +22.1     0.0       0
shift  TT      +3073.7    0.0        0              +12.1     0.0       0
shift  FF      +3100.4    0.0        0              +6.2      0.0       0
mbist  SS      +8.5       0.0        0              +22.1     0.0       0
mbist  TT      +69.7      0.0        0              +12.1     0.0       0
mbist  FF      +96.4      0.0        0              +3.8      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1775  v input external delay
      0.0074    1.1849  v egr_ready (in)
                        ... 4 more steps
      0.0224    1.4041  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.4041  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.4041  data arrival time
                1.4126  data required time
                0.0085  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint:   u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.3662  v input external delay
      0.0015    0.3677  v scan_in[3] (in)
      0.0428    0.4106  v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      0.0078    0.4184  v u_dispatch.u_cx_out.out_data[53]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.4184  data arrival time
                0.3963  data required time
                0.0221  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1115  v input external delay
      0.0053    1.1168  v egr_ready (in)
                        ... 4 more steps
      0.0161    1.2980  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2980  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2980  data arrival time
                1.3677  data required time
                0.0697  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: u_retire.entry_arrived[3]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_window[23].key[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0008    0.3124  ^ u_retire.entry_arrived[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0401    0.3525  v u_retire.entry_arrived[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      0.0215    0.3739  v hold7990/Y (BUFx2_ASAP7_75t_R)
      0.0000    0.3740  v u_retire.g_window[23].key[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3740  data arrival time
                0.3619  data required time
                0.0121  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.0754  v input external delay
      0.0040    1.0794  v egr_ready (in)
                        ... 4 more steps
      0.0129    1.2443  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2444  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2444  data arrival time
                1.3408  data required time
                0.0964  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: pp_cpl_data[0] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[0].u_cpl.entry[1][0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
     -0.0350    0.2455  v input external delay
      0.0006    0.2461  v pp_cpl_data[0] (in)
                        ... 5 more steps
      0.0152    0.3191  v _51423_/Y (AO21x1_ASAP7_75t_R)
      0.0001    0.3192  v u_dispatch.g_port[0].u_cpl.entry[1][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3192  data arrival time
                0.3154  data required time
                0.0038  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    7.0625  v input external delay
      0.0074    7.0699  v egr_ready (in)
                        ... 4 more steps
      0.0224    7.2891  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.2891  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.2891  data arrival time
               10.3016  data required time
                3.0125  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9965  v input external delay
      0.0053    7.0018  v egr_ready (in)
                        ... 4 more steps
      0.0161    7.1830  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1830  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1830  data arrival time
               10.2567  data required time
                3.0737  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9604  v input external delay
      0.0040    6.9644  v egr_ready (in)
                        ... 4 more steps
      0.0129    7.1293  v _49156_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    7.1294  v u_retire.u_egress.out_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1294  data arrival time
               10.2298  data required time
                3.1004  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: u_retire.arrival_data[35]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_retire.g_window[10].data[35]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0008    0.2726  ^ u_retire.arrival_data[35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0305    0.3031  v u_retire.arrival_data[35]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0157    0.3188  v hold8360/Y (BUFx2_ASAP7_75t_R)
      0.0001    0.3188  v u_retire.g_window[10].data[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3188  data arrival time
                0.3126  data required time
                0.0062  slack (MET)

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
func   SS      +47.6      0.0        0              +19.0     0.0       0
func   TT      +113.7     0.0        0              +9.7      0.0       0
func   FF      +143.6     0.0        0              +0.1      0.0       0
shift  SS      +3175.6    0.0        0              +19.0     0.0       0
shift  TT      +3241.7    0.0        0              +9.7      0.0       0
shift  FF      +3271.6    0.0        0              +0.1      0.0       0
mbist  SS      +47.6      0.0        0              +19.0     0.0       0
mbist  TT      +113.7     0.0        0              +9.7      0.0       0
mbist  FF      +143.6     0.0        0              +0.1      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.2831  v input external delay
      0.0027    1.2859  v egr_ready[7] (in)
      0.0189    1.3048  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.3051  v u_cluster_7/egr_ready (wss_cluster)
                1.3051  data arrival time
                1.3527  data required time
                0.0476  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[0] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1677  v input external delay
      0.0008    0.1686  v ahb_hwdata[0] (in)
      0.0264    0.1949  v hold24436/Y (BUFx2_ASAP7_75t_R)
      0.0194    0.2143  v input19/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2144  v u_ahb_slave.reg_wdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2144  data arrival time
                0.1953  data required time
                0.0190  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.1582  v input external delay
      0.0020    1.1602  v egr_ready[7] (in)
      0.0132    1.1734  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.1737  v u_cluster_7/egr_ready (wss_cluster)
                1.1737  data arrival time
                1.2875  data required time
                0.1137  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0009    0.3834  ^ u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0384    0.4218  v u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0209    0.4428  v hold25580/Y (BUFx2_ASAP7_75t_R)
      0.0178    0.4606  v hold24147/Y (BUFx2_ASAP7_75t_R)
      0.0002    0.4607  v u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4607  data arrival time
                0.4510  data required time
                0.0097  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.0855  v input external delay
      0.0015    1.0871  v egr_ready[7] (in)
      0.0100    1.0971  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.0974  v u_cluster_7/egr_ready (wss_cluster)
                1.0974  data arrival time
                1.2411  data required time
                0.1436  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0010    0.3206  ^ u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0286    0.3491  v u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0146    0.3638  v hold25580/Y (BUFx2_ASAP7_75t_R)
      0.0126    0.3764  v hold24147/Y (BUFx2_ASAP7_75t_R)
      0.0002    0.3766  v u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3766  data arrival time
                0.3765  data required time
                0.0001  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    7.0441  v input external delay
      0.0027    7.0469  v egr_ready[7] (in)
      0.0189    7.0658  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    7.0661  v u_cluster_7/egr_ready (wss_cluster)
                7.0661  data arrival time
               10.2417  data required time
                3.1756  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.9192  v input external delay
      0.0020    6.9212  v egr_ready[7] (in)
      0.0132    6.9344  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.9347  v u_cluster_7/egr_ready (wss_cluster)
                6.9347  data arrival time
               10.1765  data required time
                3.2417  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8465  v input external delay
      0.0015    6.8481  v egr_ready[7] (in)
      0.0100    6.8581  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.8584  v u_cluster_7/egr_ready (wss_cluster)
                6.8584  data arrival time
               10.1301  data required time
                3.2716  slack (MET)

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
func   SS      +4.8        0.0         0              +19.0     0.0       0
func   TT      not judged  not judged  not judged     +9.7      0.0       0
func   FF      not judged  not judged  not judged     +0.1      0.0       0
shift  SS      +3141.4     0.0         0              +28.9     0.0       0
shift  TT      not judged  not judged  not judged     +14.2     0.0       0
shift  FF      not judged  not judged  not judged     +2.8      0.0       0
mbist  SS      +4.8        0.0         0              +19.0     0.0       0
mbist  TT      not judged  not judged  not judged     +9.7      0.0       0
mbist  FF      not judged  not judged  not judged     +0.1      0.0       0
=====  ======  ==========  ==========  =============  ========  ========  ============

The worst path of each row and side follows, times in ps as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: pp_desc_ready[28] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
       720.0    1307.2  v input external delay
         5.3    1312.5  v pp_desc_ready[28] (in)
                        ... 7 more steps
        24.9    1557.3  ^ u_cluster_7/hold8444/Y (BUFx2_ASAP7_75t_R)
         0.0    1557.3  ^ u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1557.3  data arrival time
                1562.1  data required time
                   4.8  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[0] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     167.7  v input external delay
         0.8     168.6  v ahb_hwdata[0] (in)
        26.4     194.9  v hold24436/Y (BUFx2_ASAP7_75t_R)
        19.4     214.3  v input19/Y (BUFx2_ASAP7_75t_L)
         0.0     214.4  v u_ahb_slave.reg_wdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 214.4  data arrival time
                 195.3  data required time
                  19.0  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.9     383.4  ^ u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        38.4     421.8  v u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        20.9     442.8  v hold25580/Y (BUFx2_ASAP7_75t_R)
        17.8     460.6  v hold24147/Y (BUFx2_ASAP7_75t_R)
         0.2     460.7  v u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 460.7  data arrival time
                 451.0  data required time
                   9.7  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         1.0     320.6  ^ u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        28.6     349.1  v u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        14.6     363.8  v hold25580/Y (BUFx2_ASAP7_75t_R)
        12.6     376.4  v hold24147/Y (BUFx2_ASAP7_75t_R)
         0.2     376.6  v u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 376.6  data arrival time
                 376.5  data required time
                   0.1  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_desc_ready[28] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6481.0    7059.6  v input external delay
         5.3    7064.9  v pp_desc_ready[28] (in)
                        ... 7 more steps
        24.9    7309.7  ^ u_cluster_7/hold8444/Y (BUFx2_ASAP7_75t_R)
         0.0    7309.7  ^ u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7309.7  data arrival time
               10451.1  data required time
                3141.4  slack (MET)

``shift`` at SS, hold:

.. code-block:: text

   Startpoint: u_cluster_0/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_cluster_0/u_bist.expect_bit$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.3     516.7  ^ u_cluster_0/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        54.8     571.5  v u_cluster_0/u_queues.g_queue[2].u_queue.count[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         0.0     571.5  v u_cluster_0/u_bist.expect_bit$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                 571.5  data arrival time
                 542.7  data required time
                  28.9  slack (MET)

``shift`` at TT, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.source_valid[3]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.source_dest[26]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.5     375.9  ^ u_batch_xbar.source_valid[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        51.7     427.6  v u_batch_xbar.source_valid[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        27.9     455.4  v hold24246/Y (BUFx2_ASAP7_75t_R)
         0.0     455.5  v u_batch_xbar.source_dest[26]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                 455.5  data arrival time
                 441.3  data required time
                  14.2  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.source_valid[3]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.source_dest[26]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.5     312.9  ^ u_batch_xbar.source_valid[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        37.7     350.7  v u_batch_xbar.source_valid[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        19.2     369.9  v hold24246/Y (BUFx2_ASAP7_75t_R)
         0.1     369.9  v u_batch_xbar.source_dest[26]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                 369.9  data arrival time
                 367.1  data required time
                   2.8  slack (MET)

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at TT, hold:

   The same path as ``func`` at TT.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Generated by ``scripts/timing_modes.py`` (``make handoff-reports``) at commit 3507388, from the
signoff outputs and flat timing sessions of run record 028.
