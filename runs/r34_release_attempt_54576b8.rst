First release 1.1 attempt: ``make signoff SIGNOFF_ARGS=--release`` of 54576b8
=============================================================================

Run r34 is one uninterrupted ``make signoff SIGNOFF_ARGS=--release`` at 8
threads from a clean clone of commit 54576b8 with an empty build folder,
started at 19:07 UTC. The machine also ran A1 trials at 4 threads and, for
the first 10 minutes, a partial sign-off on run r32 (run r33). A0 failed the
sign-off command, and the run was stopped at 21:20 during the A1 sign-off,
since A1 inherits A0's netlist. No release was made.

Stage times
-----------

.. code-block:: text

   synth 108 s, floorplan 84 s, global_place 314 s, place 231 s, cts 452 s, grt 403 s,
   route 1,197 s (0 violations), eco 136 s, final 364 s       final GDS at 20:02
   views 20:04, own checks 20:13, A0 sign-off to 20:49, a1-synth and a1-layout to 21:10

A0
--

Own checks: check_floorplan 23 of 23 (routed 45.82%, core clock pin at
x = 147.948 um), reset-x 18 of 18, scan shift 10 of 10, check_layout 10 of 14:

.. code-block:: text

   FAIL clock tree clk_core: 13767 flops at the slow corner, insertion 294.2 to 462.1 ps, skew 167.9 ps
   FAIL clock tree clk_ahb: 444 flops at the slow corner, insertion 194.2 to 282.1 ps, skew 87.9 ps
   FAIL macro clock lead: -33.4 to 23.2 ps at the fast corner (window 30 to 36)
   PASS clock root: clk_core_root_buffer 3.7 um from the clk_core pin (limit 5)
   FAIL hold buffers: 1980 hold buffers (fewer than 1756)

``signoff run signoff/stereo_tracker.toml -j 8 --release``: SIGNOFF FAIL, 23
checks passed (lock, size, structure, placement, design, grid, parasitics,
corners, lvs, crossings, bench, macros, exceptions, constrained, sdc, power,
coverage, ir, routing, mutants, drc, goals, faults), seven failed:

.. code-block:: text

   FAIL equiv       10 of 14091 registers' next states differ from the synthesised netlist:
                    u_disparity_engine.window[6], [102], [326], [422], [646], [742], [966], ...
   FAIL rtl         407 of 14079 registers and 509 of 2749 macro inputs differ from the RTL
   FAIL gatesim     final/test=plain,case=ties: record 3 differs
   FAIL electrical  slew/FF: 10 pins over, worst _096035_/A2 0.3338 ns (at most 0.32)
   FAIL slack       hold/func/SS -0.649 ps (queue_descriptor[2][18] to cand_frame_candidates[3]/SI);
                    hold/func/FF -0.32 ps (window[27] to window[155])
   FAIL clocks      slew/TT 145.48 ps (at most 60) at u_ahb_regs.focal[6]/CLK, 19 of 14211 pins
   FAIL record      wire_length_um 6.595e+05, recorded as 6.7427e+05 (within 1.35e+04)

Causes, read from the databases of the run:

- equiv, rtl and gatesim: the clock-tree stage rewired functional logic. In
  ``4_1_cts.odb`` the buffer ``wire10987``, which placement's repair had put on
  ``u_census_ring_r.captured_5[6]``, the last flop of chain 5, fed both the
  path to ``scan_out[5]`` and a buffer to five OA22 inputs. scan_restitch
  walked back from ``scan_out[5]`` over every buffer and moved that buffer's
  input to the new chain end, ``u_disparity_engine.window[1299]``; the OA22
  inputs then read ``window[1299]``. In ``3_place.odb`` the connection is
  still right.
- clocks: port_registers hung 20 clk_ahb port registers of ``u_ahb_regs``
  directly on ``u_ahb_regs.calibration_clk_clone_2_net``, a gate clone of
  size 1 (ICGx1) that the tree had sized for its two leaf buffers.
- slack: after detailed routing the ECO read -28.8 ps of hold at the slow
  corner where global routing had read +8.1 ps; the worst paths end on
  ``u_row_align`` registers behind a clone of that unit's calibration gate
  whose leaves span 165 um on 171 um of wire (the clustering stops halving
  below 24 registers, however far they spread). The ECO's swaps left -0.6 ps.
- electrical: a BUFx10 (swapped to SLVT by the ECO) drives 41 loads over 25
  by 30 um on 133 um of wire; the fanout split starts at 65 loads.
- record: the wire length recorded for release 1.0 (runs/signoff.csv) is
  outside the band for the new tree; the record has to be renewed with
  ``--record`` before a release run.

The ECO's new port-register measure held clk_core's port registers within
45.2 ps of the mean at SS by its own reading (u_pix_ingress beat_valid
registers moved to RVT buffers, -44.1 and -44.0 ps).

A1
--

``make a1-layout`` mapped both changes (30 spare gates and 9 spare flops for
the overflow bit), left out spares with pads too near others' in the ECO, and
routed 69 nets (1,120.8 um) with no new marker at the first attempt (PASS
a1_route_check). Its timing step failed 6 of 22 items, all from A0: hold
-0.70 ps at SS and -0.44 ps at FF, clock slew 145.51 ps at TT. The A1
sign-off, stopped at 21:20, had failed electrical, slack, clocks and equiv on
the same causes.

The mends (commit 20b574d): scan_restitch walks back only over buffers that
serve the scan-out path alone; port_registers hangs a register only on a net
whose driver the tree's sizing allows one more load; gate clusters under 24
registers are halved while they span more than 100 um; the fanout split
starts above 32 loads, in groups of 24. Run r35 rebuilds from r34's
placement with them.
