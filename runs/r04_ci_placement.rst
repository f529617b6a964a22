Placement of the committed flow in CI
=====================================

Run ``bash .ci/run`` in a fresh clone of commit 3bbc447 with an empty home
folder and a copy of the locked limits beside it, as CI runs it. The whole
run took about 32 minutes: the function checks (6 threads) ran beside the flow
through placement (8 threads), then the early sign-off run, the floorplan
check and the scan shift simulation. It exited 0.

Sign-off command, function checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_beat_cycles=4.39 bench_candidate_cycles=82 bench_lane_cycles=64
            bench_candidate_latency=93 frame_rate_fps=445.92

Early sign-off run on ``3_place.odb``:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 160 s
   PASS  sdc          23 of 23 items passed, 161 s
   figures: timed_endpoints=71808 exceptions=8 excepted_endpoints=1164 max_delays_ns=1

Placed timing at the slow corner (``3_detailed_place.rpt``, ideal clocks):
``clk_core`` worst setup slack +6.7 ps and TNS 0, ``clk_ahb`` +496 ps. The
worst hold slack before the tree is -10.9 ps, which hold repair after the
tree must fix. The design area is 40,201 um2 (44% utilization).

``check_floorplan.py`` gave 20 passed, 0 failed, and the scan shift simulation
10 passed, 0 failed: chains of 2,307, 2,310, 2,307, 2,308, 2,307, 2,307 and
2,308 flops on ``clk_core`` and 433 on ``clk_ahb``. ``check_layout.py`` on the
same database passed its SLVT and spare items (0% SLVT; 108 groups of 1,512
cells, 2.02% of 74,772 cells; farthest cell 19.65 um from a group) and
failed its three clock-tree items, since no tree is built.

Not checked in this run: clock tree, hold, routing and everything after it.
Of the 429 ``clk_ahb`` registers only 199 lie within 25 um of a ``clk_ahb``
spare group, because the register file is placed around x 120 to 210 um,
north of the lane band, not in the planned register zone (x 30 to 115 um).
