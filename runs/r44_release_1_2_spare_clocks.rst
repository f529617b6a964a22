Run r44: release 1.2's change laid out again with new registers kept off the other clock's spare groups
========================================================================================================

Run r44 started from an empty build folder on a new machine, so A0 was built
again (``make final`` at 8 threads, commit a29850a's flow, which is release
1.1's). The change was then laid out with the placement step of commit f101ca8,
stage by stage (``flow/eco1_stage.py`` netlist, place, route and final at 8
threads), and judged by its own checks, the own lockstep check of commit
f0c9e53 and a part of the sign-off command (signoff 1.6d). A1 was not laid out
on it, and no whole sign-off ran.

Cause and fix
-------------

Run r42's change failed check_layout's spare clocks item. A spare group takes
the clock of the register nearest its middle, and the placement step put two
new ``clk_core`` registers (``u_result_crc.crc_frame[3]`` and ``[4]``) 1.67 um
from the middle of the ``clk_ahb`` group ``spare_5_5``, whose nearest
``clk_ahb`` register stands 2.14 um away. The placement step now measures, for
every spare group, the distance from its middle to the nearest start register
of its own clock, and keeps every new register of the other clock at least
1 um beyond that distance: a register inside is pushed out from the middle and
legalized again alone, at most four times, and the step fails if one is still
inside.

.. code-block:: text

   spare groups: 95; new registers kept over 1 um beyond the nearest register of each other clock's group, 6 pushes
     pushed status_restarted$_SDFFE_PN1P_ from spare_regs_1 (1.51 um, its own clock's register at 0.87 um)
     pushed u_result_crc.crc_frame\[3\]$_SDFFE_PP0P_ from spare_5_5 (1.67 um, its own clock's register at 2.14 um)
     pushed u_result_crc.crc_frame\[4\]$_SDFFE_PP0P_ from spare_5_5 (1.67 um, its own clock's register at 2.14 um)
     ...
     least room 1.10 um (u_result_crc.crc_frame\[1\]$_SDFFE_PP0P_ at spare_5_5)

``runs/r44_eco1_placed.png`` shows the change's new cells (red, leaf drivers
magenta) over the start block (``make eco1-image``).

Stages
------

=================================== ==========================================
A0 ``make final``                   2 h 1 min (detailed routing 45 min, 0 violations)
change netlist and place            232 new registers (182 clk_core, 50 clk_ahb), 3,059 new cells, 455 removed, 0 start cells moved
change route                        7,649 s; DRT-1231 at ``u_candidate_queue.cand_frame_candidates[11]``/SE in the second placed round, routed again; 0 violations
change final                        954 s; 5 cells swapped to SLVT for setup
``make eco1-frozen-check``          the committed table is unchanged
=================================== ==========================================

The routing step read setup -48.4 ps at SS after repair, and the final step's
five SLVT swaps brought it to +36.9 ps in the flow's extraction (hold +6.0 ps
at FF), as in run r42. A0 wrote 6_final.gds sha256 20e1b03bb8a4...; the
change wrote 6_final.odb sha256 196ee852d3b6... and 6_final.gds sha256
9204f8c24a06....

Own checks
----------

``make own-checks-eco1`` on the change's 6_final.odb:

.. code-block:: text

   check_floorplan --finished         22 passed, 0 failed (routed 46.41%)
   check_layout                       10 passed, 4 open, 0 failed
     PASS spare clocks: 88 groups on clk_core, 7 on clk_ahb, each on the clock of its nearest register
     OPEN clock tree clk_core: skew 136.4 ps, insertion 295.9 to 432.4 ps
     OPEN clock tree clk_ahb: skew 96.0 ps
     OPEN macro clock lead: -30.5 to 27.0 ps at the fast corner
     OPEN hold buffers: 2048
   four-state reset of build/eco1/src 18 passed, 0 failed
   lockstep (seed 1)                  RTL LOCKSTEP PASS, 2,000,000 clk_core cycles, 1,400 records, 480,049 register reads
   scan shift (verilator)             10 passed, 0 failed

The lockstep check ran the release 1.2 RTL beside the routed netlist (tree,
hold buffers, scan flops and spares) for the first time; on the synthesized
netlists of release 1.2 and of A1 it passed as well (seed 1; seed 2 on release
1.2's).

Sign-off command
----------------

The rtl check on the synthesized netlist of release 1.2 (``--only rtl``,
retried as the pending row's ``tool:`` reason asks) failed as before: 400
registers and 510 macro inputs differ, 46 RTL registers without partner
(``u_feature_tracker.state[3]``, ``ring_l_read_enable[5]`` and others), 423 s.

``signoff run signoff/stereo_tracker_eco1.toml --only frozen,routing,slack,clocks -j 8``
on the change:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 274 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 750 s
   PASS  routing      5 of 5 items passed, 999 s
   figures: wire_length_um=7.272e+05 period_ns=1 setup_slack_ns=0.036854 hold_slack_ns=0.003899
   SIGNOFF PARTIAL stereo_tracker-eco1 (not signed off): 4 passed

================================ ================ ================
Figure                           run r43 on r42   run r44
================================ ================ ================
Setup, func, SS                  +34.0 ps         +36.9 ps (``u_result_egress.sent`` to ``frame_count[31]``)
Hold, func, FF                   +3.71 ps         +3.90 ps (``scan_in[3]`` to ``u_disparity_engine.window[559]``/SI)
clk_core port registers, SS      44.54 ps         44.99 ps (at most 50)
Clock slew, TT                   50.79 ps         47.13 ps (at most 60)
Wire                             not in r43 row   727,204 um, 0 router violations
check_layout spare clocks        failed           passed
================================ ================ ================

Timing figures on paths through the fakeram macros rest on their
typical-only views and are estimates.

Not run in r44
--------------

A1 on this change (``make a1-layout``, its own checks, views and the
comparison below V1), the change's views, the rest of the change's sign-off
(lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
parasitics, electrical, sdc, constrained, exceptions, rebuilt, levels, goals,
faults, record), A0's own checks and sign-off, and ``make ci``. No row was
added to runs/signoff.csv, since no whole run was recorded.
