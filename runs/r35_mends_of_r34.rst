Run r35: the mends of the first release attempt, built from an empty folder
===========================================================================

Run r35 builds commit 6499356 (the flow of 20b574d, which mends what run r34
failed on) with ``make final NUM_CORES=8`` from an empty build folder, then
runs ``make views``, the own checks at 3 threads, and ``signoff run
signoff/stereo_tracker.toml -j 8 --record`` beside ``make a1-layout`` at 4 to
6 threads. It is not a release run: its parts were started by hand, and the
A1 parts were run again with a mended route check (below).

Stage times
-----------

.. code-block:: text

   synth 1:29, floorplan 1:04, global_place 4:21, place 3:06, cts 6:52, grt 5:55,
   route 18:46 (0 violations, 16.0 GB peak), eco 1:07, final 4:31      22:19 to 23:12 UTC
   views to 23:16, A0 sign-off 23:16 to 23:48 (the sign-off's own times: drc at 1,405 s,
   faults 304 s after)

The clock tree: ``clk_core`` 301 gates (237 clones), 40 free-running
buffers, 1,469 leaf buffers; ``clk_ahb`` 17 gates (14 clones). The fanout
split divided 564 nets into 877 copies. Global routing after its repair read
setup +10.18 ps and hold +9.97 ps (estimate, 99 hold buffers). The ECO read
hold +5.0 ps at FF and +6.0 ps at SS after 86 swaps to RVT and 102 swaps in
all, setup +22.6 ps at SS, and the ``clk_core`` port registers within 48.4
ps of the mean of all its registers at SS.

A0
--

Own checks: check_floorplan passes every item (routed 45.94%), reset-x 18
of 18, scan shift 10 of 10, and check_layout fails its tree targets:

.. code-block:: text

   FAIL clock tree clk_core: 13767 flops at the slow corner, insertion 295.4 to 431.5 ps, skew 136.1 ps
   FAIL clock tree clk_ahb: 444 flops at the slow corner, insertion 191.5 to 289.9 ps, skew 98.4 ps
   FAIL macro clock lead: -31.7 to 27.0 ps at the fast corner (window 30 to 36), -27.5 to 53.0 ps at SS
   PASS clock root: clk_core_root_buffer 3.7 um from the clk_core pin (limit 5)
   FAIL hold buffers: 1966 hold buffers (fewer than 1756)

``signoff run signoff/stereo_tracker.toml -j 8 --record``: SIGNOFF FAIL, 28
checks passed (lock, size, structure, placement, design, grid, equiv,
parasitics, corners, slack, lvs, crossings, constrained, exceptions,
clocks, sdc, macros, coverage, bench, power, routing, ir, gatesim, rtl,
mutants, drc, goals, faults), record wrote 23 figures, and one failed:

.. code-block:: text

   FAIL electrical  slew/func/SS and slew/shift/SS: 3 pins over; u_calibration_cdc.hold[67]/SI 0.3817 ns,
                    _056635_/A 0.3656 ns (at most 0.32)

Figures of the run (sign-off): setup +22.6 ps at SS; hold +0.3 ps at FF
(``pix_r_tuser`` to ``u_pix_ingress_r.beat_user``), +4.9 ps at TT, +6.0 ps
at SS; clock slew 39.4 ps at TT; ``clk_core`` port registers within 46.1 ps
at SS (bar 50), ``clk_ahb`` within 61.4 ps (bar 125); power 127.93 mW
(estimate, typical-only fakeram views); cell area 10,845.5 um2, 68,017
placed cells, 668,843 um of wire; static drop 1.27%; coverage 99.44% lines,
99.08% branches; mutants 96.7%.

Causes, read from the databases of the run:

- electrical: ``u_ahb_regs.center_y[7]``, an SDFHx1, drives its QN over 118
  um of wire to the scan input of ``u_calibration_cdc.hold[67]`` 116 um
  away (a chain 7 hop between two leaf groups) and to a local inverter.
  Global routing's repair read the net at 285 ps at SS and left it; routed
  and extracted it read 382 ps, after the ECO had already swapped the flop
  to SLVT. With a slew margin of 30% (224 ps), repair_design on r35's global
  route finds 65 slew violations and adds 89 buffers on 50 nets.
- hold: the sign-off's worst hold path is an input port's. Its input delay
  refers to a register at the mean clock arrival (211.7 ps at FF), and
  ``beat_user`` is clocked at 237.1 ps; the input buffer's 38 ps then leave
  0.3 ps. The ECO read every hold endpoint at +5.0 ps or more, so it read
  this path at least 4.7 ps above the sign-off.

A1
--

``make a1-layout`` (commit 6499356) mapped both changes and routed 68 nets,
and its route check found one marker that A0 lacks in every attempt: corner
spacing on M2 on ``spare_regs_4_low``, the tie-low net of a spare group next
to the register file whose gates and both flops A1 uses. The retry loop left
out the spares still on that net (which did not change the net's new route)
and, since its list only grew by duplicates, ran all four attempts; the run
was stopped in the fourth.

With the route check of 7be2762, ``make a1-layout NUM_CORES=6`` on the same
A0 database listed the whole group ``spare_regs_4`` (its spares on the net
and those that A1 had taken off it) after the first attempt; the second
attempt mapped the tie rule on 2 spare tie-lows and the overflow bit on 30
spare gates and 9 spare flops, routed 70 nets with 0 violations against the
held wiring, and passed the route check (72 of 72 nets joined, no new
marker). Its timing step then failed 2 of 22 items, hold at FF in both
modes: A0's input-port path at -0.19 ps, and two scan-in paths at +2.09 and
+2.69 ps under the +3 ps margin. ``make views-a1`` and
``compare-base-layers`` passed (20 layers below V1 identical), and
``signoff run signoff/stereo_tracker_a1.toml -j 4`` (not a release run)
passed lock, size, placement, structure, design, crossings, frozen (9 of 9),
grid, equiv, lvs, parasitics, corners, power, coverage, constrained, clocks,
exceptions, sdc, ir, bench, macros, routing, gatesim, rtl and mutants, and
failed electrical (A0's net above) and slack (hold -0.195 ps at FF on A0's
input-port path, which A0's own sign-off read at +0.315 ps).

The same A1 parts on the ECO trial's database (hold aim 10 ps): the first
attempt's marker again led to ``spare_regs_4`` being left out, the second
attempt passed the route check, and the timing step passed 22 of 22 items
(hold +4.27 ps at FF on a scan-in path, +17.69 ps at SS).

The mends (commit 7be2762): global routing repairs slew to 70% of its
limit; the A1 route check also lists the spares that A1 took off a marker's
net, so that the whole group whose tie-low net was routed again is left out;
``a1-layout`` stops when an attempt adds no new name.

ECO trial
---------

On a copy of r35's build, the ECO stage with a hold aim of 10 ps
(``ECO_HOLD_MARGIN``, was 5) and the final stage were run again, then
``signoff run ... --only slack,electrical,clocks``. The ECO swapped 338
cells to RVT for hold (371 swaps in all) and read hold +8.2 ps at FF and
+17.9 ps at SS; the sign-off read hold +3.97 ps at FF, +13.8 ps at TT and
+17.9 ps at SS, setup +22.65 ps at SS, ``clk_core`` port registers within
45.7 ps at SS, clock slew 39.4 ps; slack and clocks pass, and electrical
fails on the same net as before (the ECO does not reach it). Commit c5d04eb
takes the aim of 10 ps.
