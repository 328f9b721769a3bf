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
func   SS      +6.5       0.0        0              +21.3     0.0       0
func   TT      +75.2      0.0        0              +10.3     0.0       0
func   FF      +103.9     0.0        0              +3.2      0.0       0
shift  SS      +3010.5    0.0        0              +21.3     0.0       0
shift  TT      +3079.2    0.0        0              +10.3     0.0       0
shift  FF      +3107.9    0.0        0              +3.4      0.0       0
mbist  SS      +6.5       0.0        0              +21.3     0.0       0
mbist  TT      +75.2      0.0        0              +10.3     0.0       0
mbist  FF      +103.9     0.0        0              +3.2      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[53] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1671  v input external delay
      0.0017    1.1688  v pp_cpl_data[53] (in)
                        ... 7 more steps
      0.0291    1.4085  v hold6537/Y (BUFx2_ASAP7_75t_R)
      0.0000    1.4085  v u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.4085  data arrival time
                1.4150  data required time
                0.0065  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by core_clk)
   Endpoint:   u_issue.stl_bout_tag[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.3572  v input external delay
      0.0015    0.3586  v scan_in[2] (in)
      0.0269    0.3856  v hold8828/Y (BUFx2_ASAP7_75t_R)
      0.0285    0.4141  v scan_in_buffer_2/Y (BUFx2_ASAP7_75t_L)
      0.0057    0.4198  v u_issue.stl_bout_tag[21]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.4198  data arrival time
                0.3985  data required time
                0.0213  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.1022  v input external delay
      0.0043    1.1065  v egr_ready (in)
                        ... 4 more steps
      0.0250    1.2886  v _49164_/Y (AO21x1_ASAP7_75t_R)
      0.0000    1.2886  v u_retire.u_egress.out_data[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2886  data arrival time
                1.3638  data required time
                0.0752  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by core_clk)
   Endpoint:   u_issue.stl_bout_tag[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.3036  v input external delay
      0.0010    0.3046  v scan_in[2] (in)
      0.0173    0.3219  v hold8828/Y (BUFx2_ASAP7_75t_R)
      0.0190    0.3410  v scan_in_buffer_2/Y (BUFx2_ASAP7_75t_L)
      0.0055    0.3465  v u_issue.stl_bout_tag[21]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.3465  data arrival time
                0.3361  data required time
                0.0103  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7750    1.0669  v input external delay
      0.0033    1.0702  v egr_ready (in)
                        ... 4 more steps
      0.0184    1.2322  v _49164_/Y (AO21x1_ASAP7_75t_R)
      0.0000    1.2323  v u_retire.u_egress.out_data[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2323  data arrival time
                1.3361  data required time
                0.1039  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: pp_desc_ready[1] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[1].u_desc.out_data[20]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
     -0.0350    0.2384  v input external delay
      0.0006    0.2390  v pp_desc_ready[1] (in)
                        ... 5 more steps
      0.0144    0.3055  v _45439_/Y (AOI21x1_ASAP7_75t_R)
      0.0000    0.3055  v u_dispatch.g_port[1].u_desc.out_data[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3055  data arrival time
                0.3023  data required time
                0.0032  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[53] (input port clocked by core_clk)
   Endpoint:   u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    7.0521  v input external delay
      0.0017    7.0538  v pp_cpl_data[53] (in)
                        ... 7 more steps
      0.0291    7.2935  v hold6537/Y (BUFx2_ASAP7_75t_R)
      0.0000    7.2935  v u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.2935  data arrival time
               10.3040  data required time
                3.0105  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9872  v input external delay
      0.0043    6.9915  v egr_ready (in)
                        ... 4 more steps
      0.0250    7.1736  v _49164_/Y (AO21x1_ASAP7_75t_R)
      0.0000    7.1736  v u_retire.u_egress.out_data[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1736  data arrival time
               10.2528  data required time
                3.0792  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready (input port clocked by core_clk)
   Endpoint:   u_retire.u_egress.out_data[40]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.6600    6.9519  v input external delay
      0.0033    6.9552  v egr_ready (in)
                        ... 4 more steps
      0.0184    7.1172  v _49164_/Y (AO21x1_ASAP7_75t_R)
      0.0000    7.1173  v u_retire.u_egress.out_data[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7.1173  data arrival time
               10.2251  data required time
                3.1079  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by core_clk)
   Endpoint:   u_issue.stl_bout_tag[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
      0.0000    0.2734  v input external delay
      0.0008    0.2741  v scan_in[2] (in)
      0.0121    0.2862  v hold8828/Y (BUFx2_ASAP7_75t_R)
      0.0138    0.3000  v scan_in_buffer_2/Y (BUFx2_ASAP7_75t_L)
      0.0054    0.3055  v u_issue.stl_bout_tag[21]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.3055  data arrival time
                0.3020  data required time
                0.0034  slack (MET)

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
func   SS      +46.5      0.0        0              +13.7     0.0       0
func   TT      +120.0     0.0        0              +11.0     0.0       0
func   FF      +152.0     0.0        0              +2.9      0.0       0
shift  SS      +3174.5    0.0        0              +13.7     0.0       0
shift  TT      +3248.0    0.0        0              +11.0     0.0       0
shift  FF      +3280.0    0.0        0              +2.9      0.0       0
mbist  SS      +46.5      0.0        0              +13.7     0.0       0
mbist  TT      +120.0     0.0        0              +11.0     0.0       0
mbist  FF      +152.0     0.0        0              +2.9      0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The worst path of each row and side follows, times in ns as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[1397] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.2606  v input external delay
      0.0028    1.2633  v pp_cpl_data[1397] (in)
      0.0170    1.2804  v input545/Y (BUFx6f_ASAP7_75t_SL)
      0.0001    1.2805  v u_cluster_7/pp_cpl_data[53] (wss_cluster)
                1.2805  data arrival time
                1.3270  data required time
                0.0465  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[2] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1571  v input external delay
      0.0010    0.1581  v ahb_hwdata[2] (in)
      0.0265    0.1847  v hold23757/Y (BUFx2_ASAP7_75t_R)
      0.0197    0.2044  v input21/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2045  v u_ahb_slave.reg_wdata[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2045  data arrival time
                0.1908  data required time
                0.0137  slack (MET)

``func`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.1385  v input external delay
      0.0020    1.1405  v egr_ready[7] (in)
      0.0129    1.1534  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.1537  v u_cluster_7/egr_ready (wss_cluster)
                1.1537  data arrival time
                1.2737  data required time
                0.1200  slack (MET)

``func`` at TT, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[2] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.1179  v input external delay
      0.0007    0.1186  v ahb_hwdata[2] (in)
      0.0170    0.1357  v hold23757/Y (BUFx2_ASAP7_75t_R)
      0.0134    0.1491  v input21/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.1493  v u_ahb_slave.reg_wdata[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.1493  data arrival time
                0.1382  data required time
                0.0110  slack (MET)

``func`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      0.7200    1.0672  v input external delay
      0.0016    1.0687  v egr_ready[7] (in)
      0.0098    1.0786  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    1.0788  v u_cluster_7/egr_ready (wss_cluster)
                1.0788  data arrival time
                1.2308  data required time
                0.1520  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[2] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
      0.0000    0.0934  v input external delay
      0.0006    0.0940  v ahb_hwdata[2] (in)
      0.0119    0.1059  v hold23757/Y (BUFx2_ASAP7_75t_R)
      0.0100    0.1159  v input21/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.1161  v u_ahb_slave.reg_wdata[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.1161  data arrival time
                0.1131  data required time
                0.0029  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[1397] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    7.0216  v input external delay
      0.0028    7.0243  v pp_cpl_data[1397] (in)
      0.0170    7.0414  v input545/Y (BUFx6f_ASAP7_75t_SL)
      0.0001    7.0415  v u_cluster_7/pp_cpl_data[53] (wss_cluster)
                7.0415  data arrival time
               10.2160  data required time
                3.1745  slack (MET)

``shift`` at SS, hold:

   The same path as ``func`` at SS.

``shift`` at TT, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8995  v input external delay
      0.0020    6.9015  v egr_ready[7] (in)
      0.0129    6.9144  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.9147  v u_cluster_7/egr_ready (wss_cluster)
                6.9147  data arrival time
               10.1627  data required time
                3.2480  slack (MET)

``shift`` at TT, hold:

   The same path as ``func`` at TT.

``shift`` at FF, setup:

.. code-block:: text

   Startpoint: egr_ready[7] (input port clocked by core_clk)
   Endpoint:   u_cluster_7 (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6.4810    6.8282  v input external delay
      0.0016    6.8297  v egr_ready[7] (in)
      0.0098    6.8396  v input103/Y (BUFx6f_ASAP7_75t_SL)
      0.0003    6.8398  v u_cluster_7/egr_ready (wss_cluster)
                6.8398  data arrival time
               10.1198  data required time
                3.2800  slack (MET)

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
func   SS      +6.8        0.0         0              +13.7     0.0       0
func   TT      absent      absent      absent         absent    absent    absent
func   FF      not judged  not judged  not judged     +2.9      0.0       0
shift  SS      +3140.8     0.0         0              +28.7     0.0       0
shift  TT      absent      absent      absent         absent    absent    absent
shift  FF      not judged  not judged  not judged     +5.2      0.0       0
mbist  SS      +6.8        0.0         0              +13.7     0.0       0
mbist  TT      absent      absent      absent         absent    absent    absent
mbist  FF      not judged  not judged  not judged     +2.9      0.0       0
=====  ======  ==========  ==========  =============  ========  ========  ============

The worst path of each row and side follows, times in ps as in the report.

``func`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[1397] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
       720.0    1280.2  v input external delay
         2.8    1282.9  v pp_cpl_data[1397] (in)
                        ... 8 more steps
        29.1    1537.0  v u_cluster_7/hold6537/Y (BUFx2_ASAP7_75t_R)
         0.0    1537.1  v u_cluster_7/u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1537.1  data arrival time
                1543.9  data required time
                   6.8  slack (MET)

``func`` at SS, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[2] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0     157.1  v input external delay
         1.0     158.1  v ahb_hwdata[2] (in)
        26.5     184.7  v hold23757/Y (BUFx2_ASAP7_75t_R)
        19.7     204.4  v input21/Y (BUFx2_ASAP7_75t_L)
         0.1     204.5  v u_ahb_slave.reg_wdata[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 204.5  data arrival time
                 190.8  data required time
                  13.7  slack (MET)

``func`` at FF, hold:

.. code-block:: text

   Startpoint: ahb_hwdata[2] (input port clocked by hclk)
   Endpoint:   u_ahb_slave.reg_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   Path group hclk, min
       delay      time  description
         0.0      93.4  v input external delay
         0.6      94.0  v ahb_hwdata[2] (in)
        11.9     105.9  v hold23757/Y (BUFx2_ASAP7_75t_R)
        10.0     115.9  v input21/Y (BUFx2_ASAP7_75t_L)
         0.1     116.1  v u_ahb_slave.reg_wdata[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 116.1  data arrival time
                 113.1  data required time
                   2.9  slack (MET)

``shift`` at SS, setup:

.. code-block:: text

   Startpoint: pp_cpl_data[1397] (input port clocked by core_clk)
   Endpoint:   u_cluster_7/u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, max
       delay      time  description
      6481.0    7035.2  v input external delay
         2.8    7037.9  v pp_cpl_data[1397] (in)
                        ... 8 more steps
        29.1    7292.0  v u_cluster_7/hold6537/Y (BUFx2_ASAP7_75t_R)
         0.0    7292.1  v u_cluster_7/u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                7292.1  data arrival time
               10432.9  data required time
                3140.8  slack (MET)

``shift`` at SS, hold:

.. code-block:: text

   Startpoint: u_cluster_0/u_issue.d_written_owner[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_cluster_0/u_issue.d_written_owner[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.4     487.2  ^ u_cluster_0/u_issue.d_written_owner[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        55.0     542.2  v u_cluster_0/u_issue.d_written_owner[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         0.1     542.3  v u_cluster_0/u_issue.d_written_owner[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 542.3  data arrival time
                 513.6  data required time
                  28.7  slack (MET)

``shift`` at FF, hold:

.. code-block:: text

   Startpoint: u_batch_xbar.bin_home[13]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   u_batch_xbar.bin_home[12]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Path group core_clk, min
       delay      time  description
         0.7     288.1  ^ u_batch_xbar.bin_home[13]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        32.9     321.0  v u_batch_xbar.bin_home[13]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        16.7     337.7  v hold23957/Y (BUFx2_ASAP7_75t_R)
         0.1     337.8  v u_batch_xbar.bin_home[12]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                 337.8  data arrival time
                 332.6  data required time
                   5.2  slack (MET)

``mbist`` at SS, setup:

   The same path as ``func`` at SS.

``mbist`` at SS, hold:

   The same path as ``func`` at SS.

``mbist`` at FF, hold:

   The same path as ``func`` at FF.

Generated by ``scripts/timing_modes.py`` (``make handoff-reports``) at commit a15c6b7, from the
signoff outputs and flat timing sessions of run record 024.
