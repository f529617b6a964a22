Own clock buffers for far port registers
========================================

Run r21 started from run r19's placed database (the stage keys of synthesis,
floorplan and placement match) and ran the tree, global and detailed routing,
the ECO and the final stage again at 8 threads, with the port-register pass
of commit 389a488 and the ECO of commit dd6a994.

Run r20's one slow clock pin was ``u_result_egress.sent``, which the
port-register pass had hung on an inner tree net by a stub. The placement
estimate of that pin, read again on r20's tree, was 187 ps at the slow
corner, and nothing checked it. The pass now gives such a register a BUFx4
of its own beside it, fed from a tree net of its branch within 60 um, tries
the three best-scoring nets and keeps the one nearest the mean if the pin
stays under 40 ps of slew. Three registers took one:

.. code-block:: text

   port_registers: u_census_7x7_r.window[47]  on a buffer from clknet_leaf_20_...window_gate, 472.2 ps, 12.8 ps of slew
   port_registers: u_result_egress.sent       on a buffer from net11045, 519.1 ps, 21.5 ps of slew
   port_registers: clk_core, 3 registers on buffers of their own, worst 43.0 ps off
   cts_post: 2997 cells added by hold repair
   grt_post: after repair  worst slack max 1.48, min -7.63 (187 hold buffers), 0 overflow
   route: 66 min, peak 33.4 GB                    0 violations, 673,759 um
   final: design area 38,732 um2, 46%

The ECO as it stood left four hold misses at the fast corner, the worst
-9.4 ps at ``u_disparity_engine.window[615]/SI``, the head of chain 3. Its
data path from ``scan_in[3]`` holds only two RVT buffers, and its leaf
buffer was already SLVT. The ECO now walks up the capture clock's path
(buffers and the clock gate, up to six stages) under the same conditions of
met setup and no worse hold. It swapped two buffers of the window branch, its
clock gate, the clock leaf that feeds that gate and the clock gate of
``u_pix_ingress_l`` to SLVT, and read hold +6.3 ps slow and +0.3 ps fast
with 41 swaps.

Sign-off
--------

``signoff run signoff/stereo_tracker.toml -j 8 --record`` on the final
database (35 minutes), from the checkout of dd6a994:

.. code-block:: text

   PASS  lock, size, structure, design, placement, grid, crossings, equiv, bench,
         coverage, lvs, parasitics, slack, corners, constrained, exceptions, sdc,
         macros, power, routing, gatesim, ir, rtl, mutants, drc, goals, faults
   FAIL  electrical   slew/func/FF: 19 pins over; worst _081965_/A 0.3354 ns (at most 0.32)
   FAIL  clocks       pending/slew/*: nothing fails under the pending row: remove the row
   SIGNOFF FAIL stereo_tracker (not signed off): 27 passed; failed: clocks, electrical
   figures: setup_slack_ns=0.018024 hold_slack_ns=0.000313 power_mw=128.43

Every clock item passed: the worst clock pin reads 53.9 ps at the typical
corner (``u_fast_corner.g_pixel[1].dark_count[3]``), and ``sent`` is the
worst port register at the slow corner, 47.4 ps after the mean of 408.9 ps
(limit 50). The clocks check failed only on the pending row, which is
removed.

The 19 slow pins all hang on ``net9897``, a net of 90 loads within 19 by
11 um of the disparity engine behind ``place9898`` (BUFx10, which the ECO
had already made SLVT). Its driver's output slew is 13.9 ps at the fast
corner; the far pins see 328 to 335 ps after 110 ps of wire delay, with
13.5 fF of wire, so the router strung the loads as a chain. The same pins
read 311.8 ps at the slow and 316.4 ps at the typical corner. Run r19 read
337 ps on the same net and r20 passed it, so the margin turns on the route.
No swap mends it, so the split of nets of more than 64 loads in the tree
stage (commit ea7a756) followed, run r22.

============================ ======================= =======================
Figure                       r20                     r21
============================ ======================= =======================
Clock pins over 60 ps at TT  1, worst 122.2 ps       0, worst 53.9 ps
clk_core port skew, SS       within 50 ps            47.4 ps (sent)
Setup, func, SS              +21.9 ps                +18.0 ps
Hold, worst corner           +0.19 ps (FF)           +0.31 ps (FF)
Slew, worst data pin, FF     under 320 ps            335.4 ps, 19 pins over
Static drop VDD / VSS        1.34% / 0.99%           1.35% / 0.99%
Power, workload, TT          128.4 mW                128.4 mW
============================ ======================= =======================

Own checks on the final database (``make own-checks``): check_floorplan
22 of 22 (routed 46.07%), four-state reset 18 of 18, scan shift 10 of 10,
check_layout 9 of 12 (``clk_core`` insertion 371.4 to 512.2 ps and skew
140.9 ps, ``clk_ahb`` skew 88.0 ps, macro lead -74.0 to 29.9 ps at the fast
corner with 13 of 23 macros not leading). ``make views`` wrote the A0 views.
