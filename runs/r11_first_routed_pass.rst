First routed pass of the frozen RTL
===================================

``make floorplan NUM_CORES=8`` ran in a fresh clone of commit c159207 with an
empty build folder and an empty HOME. The clone then moved to commit 0a813f0
before placement, which lowers the placement target density from 0.60 to 0.45,
adds a bounded timing repair at global routing (flow/global_route_post.tcl)
and caps detailed routing at 32 passes. No input of synthesis or the
floorplan differs between the two commits, so the stage keys kept those
results. ``make grt``, ``make route`` and ``make signoff`` followed, the last
at commit 1e9eb07 (views written from an SDC without driving cells). The
verdict of that run is the first one on a routed database.

The post-route ECO stage (flow/eco.tcl) and the configuration fixes that the
first verdict called for came next. The route stage's inputs did not change,
so ``make signoff SIGNOFF_ARGS=--record`` reused the routed database and ran
the ECO, the final stage, the views, the project's checks and the sign-off
command again, first at commit 6d78781 and, after the fix to the ECO's output
described below, at commit 296bc55.

.. code-block:: text

   outline: synthesized 76939 cells of 11284 um2, 16404 flops, macros 27387 um2
   place: 727 s                        worst slack max 27.68 (after repair), tns 0
   cts_post: 3393 cells added by hold repair, worst slack max 1.05, min 8.37
   cts: 306 s
   grt_post: before repair  worst slack max -27.17, tns max -151.60, worst slack min -21.44
   grt_post: after repair   worst slack max 0.28, tns 0, worst slack min 3.39 (493 hold buffers)
   grt: 902 s                          0 overflow, 918,816 um
   route: 3671 s                       22,817 violations after the first pass, 0 after the ninth
   final: 491 s

Placement at 0.45 spread the logic over the middle of the core and most of the
west half (runs/placed.png). Detailed routing then needed 61 minutes on 8
threads (34 GB at its peak), against 60 minutes for 80% of the first pass at
0.60 (run r09), and ended clean: 762,498 um of wire and 869,677 vias.

The bounded repair at global routing took 445 s. Global-routing estimates
were optimistic for hold at the census-ring macro inputs: extraction after
routing read -10.9 ps at the fast corner on 28 endpoints, 26 of them
``wd_in`` pins of ``u_census_ring_r``'s two macros, where global routing had
read +3.4 ps.

Sign-off on the routed database, before the ECO
-----------------------------------------------

Setup met at every corner and mode (+29.1 ps at the slow corner in func).
Hold missed on 28 endpoints at the fast corner (-10.9 ps) and one at the slow
corner (-10.7 ps, ``scan_in[4]`` into an SI pin). DRC (200 windows) and the
layout-versus-netlist trace, the antenna, routing, grid, macro, placement,
parasitics, equivalence, RTL, gate simulation (final netlist), SDC,
constrained and exceptions checks passed. The configuration, not the design,
failed three checks: the synchroniser entry took the held data bits of the
handshakes, the power workload named no bench run, and 17 AHB inputs that no
register reads were not listed. Three layout faults failed because their
command ran every check_layout item, whose clock items fail on the clean
build as well.

Post-route ECO
--------------

A repair that inserts buffers and routes them again was tried on a copy of the
routed database and did not serve. ``repair_timing -hold`` on a fresh global
route gave every endpoint the worst gap between estimate and extraction as
margin (27 ps) and had added 3,375 buffers when it was stopped. Inserting 29
delay cells and 5 port buffers routed afresh left the detailed router at
740,805 violations at 20% of its first pass, and with the stored guides
untouched nets lost their pins (DRT-0206, seen on ORFS's gcd design).

The ECO stage now swaps threshold voltages, which keep every footprint and
pin, so the routing stays as it is. For each endpoint that misses hold, the
LVT cells of its worst path become RVT, latest first, while each keeps 30 ps
of setup room and the block's setup stays met; a pin over the slew limit gets
an SLVT driver.

.. code-block:: text

   eco: routed   slow hold  WNS    -13.3 ps      fast hold  WNS    -10.9 ps  TNS  -126.4 ps
   eco: 28 hold endpoints miss
   eco: 31 cells swapped to RVT for hold
   eco: place10855/A driver u_disparity_engine.reference[65]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: repaired slow setup WNS     29.1 ps  TNS        0.0 ps
   eco: repaired slow hold  WNS    -13.3 ps  TNS      -13.3 ps
   eco: repaired fast hold  WNS     -8.7 ps  TNS      -15.9 ps

The first ECO wrote the database it had extracted. Extraction rewrites the
wires' encoding, and the GDS stream then joined 17 short M2 path segments and
lost 14 wires and vias, which the sign-off LVS item gds/wires caught. The ECO
now applies its swaps to a fresh copy of the routed database; the same 32
swaps then streamed with no joined path (a trial on a copy of the build).

Two endpoints are left, both fed from a scan input: ``scan_in[4]`` reaches
the SI pin of ``u_disparity_engine.window[839]`` with no cell between, and
``scan_in[3]`` reaches ``u_census_ring_r.captured_0[110]`` through three hold
buffers that are RVT already.

Project checks on the routed block
----------------------------------

check_floorplan passed 20 of 20, the four-state reset simulation 18 of 18,
and the scan shift simulation of 6_final.odb 10 of 10. check_layout passed 6
of 10: SLVT share (0.17%), spare share (1.80%), spare groups, spare distance
(farthest cell 19.68 um), free-running spare flops and spare chains passed;
spare clocks failed (spare_5_7 is on clk_core while its nearest register is
on clk_ahb), and so did the clock-tree items: clk_core insertion 444 to 569 ps
and skew 125 ps, clk_ahb skew 35.6 ps, macro clock lead -57.9 to 58.5 ps at
the fast corner with 4 of 23 macros not leading.

Not reached or not mended in this run: clock slew behind the queue's group
gates, the skew of one port register, port buffers on four scan ports, the
static IR drop, and the two scan-input hold paths. Each stands in
signoff/pending with its figure.

Verdict
-------

The last ``make signoff`` (commit 296bc55) ended as below. The make target
itself exits with an error because check_layout fails.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 372 s
   OPEN  slack        30 of 36 items passed, 343 s
           fail hold/func/SS: -0.010709 ns (at least 0), scan_in[4] to u_disparity_engine.window[839]$_DFF_P_/SI
           fail hold/func/FF: -0.006831 ns (at least 0), scan_in[3] to u_census_ring_r.captured_0[110]$_DFF_P_/SI
   OPEN  clocks       11 of 16 items passed, 738 s
   OPEN  ir           0 of 2 items passed, 1042 s
           fail drop/VDD: 2.3807 % (at most 2), 16.7 mV at delaybuf_29_clk_core (202.662, 70.47)
           fail drop/VSS: 2.903 % (at most 2), 20.3 mV at macro_clock_buffer_19 (202.419, 258.66)
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  faults       10 of 10 items passed, 285 s
   figures: ... power_mw=139.29 period_ns=1 setup_slack_ns=0.029058 hold_slack_ns=-0.010709 ...
   SIGNOFF OPEN stereo_tracker (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off run took about 35 minutes with -j 8. Its figures are in
runs/signoff.csv. DRC ran on 200 of the die's 999 windows; 103,442 markers in
17 rules that stock blocks also break were not judged. The power and IR
figures rest on the typical-only fakeram views and are estimates. Four
mutants survive (see the README).

Hold at the macros and static IR drop
-------------------------------------

Before the ECO, 26 of the 28 fast-corner hold misses were ``wd_in`` pins of
the census ring's two macros (worst -10.9 ps). After it, the ECO's own
extraction read the worst of them at +1.0 ps (``u_census_ring_r.u_macro_0``
``wd_in[94]``). The sign-off command then counted two hold misses at the fast
corner, 12.2 ps in all, the worst at ``u_census_ring_r.captured_0[110]``
(-6.8 ps); its report names only the worst endpoint, and the ECO's extraction
puts the other at ``u_disparity_engine.window[839]``, so no macro input is
among them by that reading.

``make ir-map`` draws the sign-off run's per-pin voltages (runs/ir_vdd.png,
runs/ir_vss.png; red is the worst drop, white has no pin). The worst drop lies
in the narrow channels between the large macros north and south of the lane
band, where the clock tree's delay buffers and the macro clock buffers sit,
and not in the lane band itself.

.. code-block:: text

   ir map: 320474 pins, worst drop 16.7 mV (2.38%) at (202.7, 70.5) um
   ir map: 320474 pins, worst drop 20.3 mV (2.90%) at (202.4, 258.7) um
