Clean rebuild with the fanout split
===================================

Run r23 built the block from an empty build folder on a new machine at 8
threads, from the checkout of commit 5af6c63 (RTL of 21d3a7c, flow with the
fanout split of commit ea7a756). Run r22, the same flow started from run r19's
placed database, was lost with its machine during detailed routing and decided
nothing. Synthesis, floorplan and placement gave the figures of run r19
(62,445 cells, die 349.434 x 251.640 um), so placement repeats exactly at a
fixed thread count.

.. code-block:: text

   synth: 129 s          floorplan: 111 s          global_place: 477 s
   port_registers: clk_core, 3 registers on buffers of their own, worst 43.0 ps off
   fanout_split: 39 nets over 64 loads split by 41 buffer copies
   cts_post: 2994 cells added by hold repair       cts: 751 s
   grt_post: after repair  worst slack max 1.08, min -6.65, 0 overflow, 808,047 um
   route: 74 min, peak 32.2 GB                     0 violations, 674,271 um
   eco: repaired slow setup +29.8 ps, hold +3.1 ps; fast hold +0.4 ps; 29 swaps
   final: 472 s                                    design area 38,740 um2, 46%

The fanout split mended run r21's electrical miss. Every data pin is now
under the slew limit at every corner, the worst being 308.8 ps at SS against
320 (run r21: 19 pins over, worst 335.4 ps at FF on a 90-load net).

Sign-off
--------

``signoff run signoff/stereo_tracker.toml -j 8 --record`` on the final
database, from the checkout of fde5f73 (43 minutes):

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, crossings, lvs,
         parasitics, electrical, slack, corners, macros, coverage, exceptions,
         bench, constrained, sdc, power, ir, gatesim, routing, rtl, mutants,
         drc, goals, faults
   FAIL  clocks   port_skew/func/SS/clk_core: 0.050249 ns (at most 0.05),
                  u_result_egress.sent$_SDFF_PN0_/CLK at 0.4611, mean 0.4108
   SIGNOFF FAIL stereo_tracker (not signed off): 28 passed; failed: clocks

The same register read 47.4 ps at TT and 45.1 ps at FF. The worst clock pin
read 59.981 ps of slew at TT against 60 (``u_calibration_cdc.settle_count[2]``),
which passes by 0.02 ps.

``u_result_egress.sent`` hangs on the BUFx4 that the port-register pass gave
it (run r21). The ECO's own timing read it 39.7 ps after the mean at the slow
corner, 10.5 ps less than the sign-off's timing at SS. The ECO now gives a port
register more than 35 ps after its clock's mean the SLVT flavour of its own
clock driver, under the conditions of its other swaps and without taking
another port register past 35 ps. Run r24 follows with that ECO on r23's routed
database.

============================ ======================= =======================
Figure                       r21                     r23
============================ ======================= =======================
Slew, worst data pin         335.4 ps at FF, 19 over 308.8 ps at SS, 0 over
Clock pins over 60 ps at TT  0, worst 53.9 ps        0, worst 59.98 ps
clk_core port skew, SS       47.4 ps (sent)          50.25 ps (sent)
Setup, func, SS              +18.0 ps                +18.2 ps
Hold, worst corner           +0.31 ps (FF)           +0.80 ps (FF)
Static drop, worst rail      1.35%                   1.37%
Power, workload, TT          128.4 mW                128.4 mW
============================ ======================= =======================

Own checks on the final database (``make own-checks``): check_floorplan
22 of 22 (routed 46.08%), four-state reset 18 of 18, scan shift 10 of 10,
check_layout 9 of 12 (``clk_core`` insertion 369.8 to 510.4 ps and skew
140.6 ps, ``clk_ahb`` skew 91.3 ps, macro lead -65.3 to 32.0 ps at the fast
corner with 13 of 23 macros not leading). ``make views`` wrote the A0 views.

A1 on r23
---------

``make a1-synth`` and ``make a1-layout`` ran on r23's final database. The A1
route left three violations on M2, none of them in A0's wiring:

.. code-block:: text

   Short            a1_drops_differ2 and spare_4_5_low        (146.19, 172.64)
   Lef58EolKeepOut  a1_old_read_data1_n and spare_4_7_flop0   (146.00, 233.12)
   Lef58EolKeepOut  a1_old_read_data1_n and spare_4_7_flop0   (146.00, 233.14)
   FAIL a1_route: routing left 3 violations and unrouted nets []

The A1 views, layer comparison and A1 sign-off were not run on r23.
