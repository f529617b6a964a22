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
