Cluster partition: global route
===============================

The first global route ran with the constraints read before ``clock_tree_built`` was set,
so the port delays counted from the ideal clock edge while the clocks were propagated. Every
port path then looked 230 to 250 ps off:

.. code-block:: text

   wns max -154.14
   tns max -24304.22
   worst slack min -201.98
   [INFO RSZ-0046] Found 1773 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -201.981 | -204162.250 | u_queues.in_data[57]$_DFFE_PP_/D

Setup repair had inserted 520 buffers against these false misses before the run was stopped
during hold repair. Every stage after the tree now sets ``clock_tree_built`` before it reads
the constraints, so the port budgets take the reference pin at the mean arrival, as in the
clock tree stage.

The second run routed on M2 to M6 (clock on M4 to M6) with a layer adjustment of 0.25 and no
overflow, and repaired against the routed wires:

.. code-block:: text

   Total          1495243        419062           28.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 311042 um
   [INFO RSZ-0040] Inserted 4 buffers.
   [INFO RSZ-0051] Resized 120 instances: 3 up, 0 up match, 0 down, 117 VT
   [INFO RSZ-0032] Inserted 242 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - setup WNS / TNS at SS (ps)
     - -2.9 / -5.9
     - -25.6 / -1,532
     - +10.3 / 0
   * - hold WNS (ps)
     - +4.5
     - -13.0
     - +9.5
   * - overflow
     -
     - 0
     - 0
   * - cell area (um2)
     - 5,950.6
     -
     - 5,968.9

M2 carries 43% of its capacity and M3 38%, so detailed routing started from this database.
ASAP7's technology LEF has no antenna rules, so the antenna step found nothing to repair.
