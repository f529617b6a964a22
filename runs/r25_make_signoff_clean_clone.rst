make signoff from a clean clone
===============================

Run r25 ran ``make signoff`` (8 threads) in a fresh clone of commit 8673955
with an empty build folder, on the same machine as runs r23 and r24.

The checkout moved while it ran: to 1f520b2 at 16:31 (during the A0 final
stage) and to c9c3a18 at 16:47 (during the own checks), both before any A1
step. Those commits change only ``Makefile``'s A1 layout recipe,
``flow/a1_route.py``, ``flow/a1_route_check.py``, ``flow/a1_eco.py`` and
``flow/wire_shapes.py``, which no A0 stage, own check or A0 sign-off step
reads; the stage keys of r25 equal those of r23.

A0
--

.. code-block:: text

   synthesis 1:34, floorplan 0:45, global placement 6:43, clock tree 11:52,
   global route 12:15, detailed route 1:08:46, final 8:01 (ORFS logs)
   detailed route: 674,270 um (r23: 674,271 um); DRT guide region query sizes
   on M2 and M3 differ from r23's by 2 and 1, so global routing gave other
   guides from equal inputs, and the routed database is not r24's
   check-floorplan   22 passed, 0 failed
   check-layout       9 passed, 3 failed (clock tree clk_core insertion 370.1 to
                      510.5 ps, skew 140.3 ps; clk_ahb skew 91.1 ps; macro clock lead)
   reset-x           18 passed
   scan-shift        10 passed, 0 failed
   signoff run signoff/stereo_tracker.toml -j 8:
   SIGNOFF PASS stereo_tracker: 30 passed; not applicable: frozen, antenna,
         rebuilt, levels   (record 25 of 25 within tolerance)

============================ ======================= =======================
Figure                       r24                     r25
============================ ======================= =======================
Setup, func, SS              +17.7 ps                +18.4 ps
Hold, worst corner           +0.80 ps (FF)           +0.23 ps (FF, window[719]
                                                     to reference[335])
clk_core port skew, SS       41.5 ps                 41.4 ps
Clock slew, TT               59.98 ps                58.85 ps
Static drop VDD / VSS        1.37% / 0.99%           1.37% / 0.99%
Power, workload, TT          128.4 mW                128.4 mW
Wire                         674,270 um              674,220 um (sign-off)
============================ ======================= =======================

The ECO's swaps differ from r24's (other macro clock buffers and port
register buffers), following the other route.

A1
--

``make a1-synth`` passed; ``make a1-layout`` stopped in a1_eco.py:

.. code-block:: text

   FAIL a1_eco: no way out to a free M3 track from the M2 of
        spare_regs_1_oai21x1/A1 of spare_regs_1_flop0_scan

The spare filter judges each spare's pads alone against the A0 wiring; once
all new pads stood, the A0 VIA12 pad on that input had no way out to M3. The
A1 sign-off run then reported errors for the missing database, and the run
was stopped. Commit 39d7d33 leaves such a spare out and maps both changes
again.

A1 parts after the mend
-----------------------

In the same checkout, moved to 39d7d33, ``make a1-layout && make views-a1 &&
make compare-base-layers`` (8 threads, beside other runs; the A1 layout 27
minutes):

.. code-block:: text

   a1_eco: attempt 1: no way out to a free M3 track from the M2 of
           spare_regs_1_oai21x1/A1 of spare_regs_1_flop0_scan
   a1_eco: leaving out spare_regs_1_oai21x1 and mapping again
   a1_eco: tie-break: 0 spare gates, 0 spare flops, 2 spare tie cells (2 TIELO)
   a1_eco: queue-overflow: 30 spare gates, 9 spare flops, 0 spare tie cells
   a1_eco: 319 A0 VIA12s kept in place on the reached pins, 30 new VIA12s inside their pins
   a1_route: 73 nets to route
   a1_route: 0 routing violations against the held wiring as obstructions, 0 nets without wires
   a1_route: 1720.3 um of new wire
   a1_route_check: 75 of 75 routed nets joined, patches not counted
   a1_route_check: 138 markers on A1 and 146 on A0 in the windows, 0 of A1's not on A0
   PASS a1_route_check: the new wiring adds no marker
   PASS base layers: 20 layers below V1 identical

A0 with the release bars
------------------------

``signoff run signoff/stereo_tracker.toml --release -j 3`` on r25's A0
database from the checkout of c9c3a18 (which differs from 39d7d33 only in
flow/a1_eco.py, which no A0 check reads), beside other runs, and held for 76
seconds by a watch on free memory: SIGNOFF PASS stereo_tracker, 30 passed;
not applicable: frozen, antenna, rebuilt, levels (record 25 of 25).

A1 with the release bars
------------------------

``signoff run signoff/stereo_tracker_a1.toml --release -j 4`` on r25's A1
layout from the checkout of 39d7d33, beside other runs: SIGNOFF PASS
stereo_tracker-a1, 31 passed; not applicable: antenna, rebuilt, levels
(frozen 9 of 9, routing 0 violations, drc, record 25 of 25; setup +18.7 ps at
SS, hold +0.23 ps at FF, clk_core port registers within 41.5 ps at SS, clock
slew 58.85 ps at TT).

So both levels of the clean-clone rebuild pass the sign-off command with the
release bars, A1 after its parts were run again on the mended commit.
