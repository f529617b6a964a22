First whole pass from a clean checkout
======================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 32a97f1 with an
empty build folder and an empty HOME. Before its global-routing stage began,
the clone was moved to commit 80c0d80, which only adds
``SKIP_INCREMENTAL_REPAIR`` to flow/global_route.mk and a run record. The
stage keys hash the content of each stage's inputs, and no input of the
stages before global routing differs between the two commits, so the build
is the one that 80c0d80 gives from scratch.

.. code-block:: text

   outline: synthesized 73460 cells of 10945 um2, 16404 flops, macros 27387 um2
   place: 1579 s                      worst slack max 23.78, tns max 0.00
   scan_restitch: chain lengths 2308 2309 2309 2309 2309 2309 2309 434, core chains within 0.04%
   [INFO RSZ-0046] Found 2230 endpoints with hold violations.
   cts_post: 3778 cells added by hold repair
   worst slack max 3.60
   worst slack min 5.47
   Design area 40858 um^2 45% utilization.
   cts: 762 s
   Total         10581642       1299377           12.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 888610 um
   grt: 1059 s                        worst slack max -74.42, tns max -721.24

After the tree, setup and hold were repaired at both corners with placement
parasitics and the clock wires estimated at M5 (+3.6 ps and +5.5 ps).
Global routing, with clock nets on M2 to M7 and no timing repair, had no
overflow. Its parasitics read -74.4 ps of setup, from
``u_candidate_queue.read_pointer`` through the 128-to-1 head selection to
``cand_column``, and -40.2 ps of hold on an input of the feature-table macro
``u_feature_tracker.u_table_3``, whose clock pin does not lead the flops that
launch into it (run r08). The clock-skew report at global routing gave 311 ps
of setup skew on ``clk_core`` (latencies from 306 ps at a unit's clock gate to
602 ps at the core reset synchronizer) and 237 ps on ``clk_ahb``.

Detailed routing started with 8 threads. Its first pass reached 30% with
6,680 violations in 12 minutes, and then slowed in the crowded middle of the
core, where placement packs the lane band and the queue at the 0.60 target
density while the corners stay nearly empty. After 60 minutes and 30 GB it
stood at 80% of the first pass with 16,745 violations. It was stopped there,
since RTL freeze had moved on to run r10's queue change, and a pass of that
RTL needed the machine.

.. code-block:: text

   Completing 30% with 6680 violations.
   elapsed time = 00:11:31, memory = 22984.76 (MB).
   Completing 80% with 16745 violations.
   elapsed time = 00:59:38, memory = 30347.14 (MB).

Not reached: the end of detailed routing, fill, the final report, the GDS,
the views, the project's checks on the routed netlist and the sign-off run.
