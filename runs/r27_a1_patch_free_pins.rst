A1 layout with kept nets joined off their patches
=================================================

Run r27 made the A1 layout on run r24's signed-off A0 database with ``make
a1-layout A0_ODB=<r24>/6_final.odb NUM_CORES=4`` of commit c9c3a18, the
change of run r26 with a kept net's minimum-area patches left out of its pin
and the open-net check in a1_route_check.py. The recipe ran through in 32
minutes, beside other runs.

.. code-block:: text

   a1_eco: tie-break: 0 spare gates, 0 spare flops, 2 spare tie cells (2 TIELO)
   a1_eco: queue-overflow: 30 spare gates, 9 spare flops, 0 spare tie cells
           (4 AOI21, 2 INV, 3 NAND2, 13 NOR2, 2 OAI21, 9 SDFH, 6 XNOR2)
   a1_eco: 321 A0 VIA12s kept in place on the reached pins, 30 new VIA12s inside their pins
   a1_route: 69825 nets held as special nets, 740794 obstructions of their wiring
   a1_route: 73 nets to route
   a1_route: 1 routing violations against the held wiring as obstructions, 0 nets without wires
             (Lef58EolKeepOut, spare_regs_0_low against obstructions at (118.247, 247.446) um on M2)
   a1_route: 0 router VIA12s inside their pins
   a1_route: 1806.8 um of new wire
   a1_route_check: 75 of 75 routed nets joined, patches not counted
   a1_route_check: 123 markers on A1 and 131 on A0 in the windows, 0 of A1's not on A0
   PASS a1_route_check: the new wiring adds no marker
   PASS base layers: 20 layers below V1 identical        (flow/compare_base_layers.py)

``make views-a1`` (2 threads, 2 minutes) then wrote the A1 views: GDS,
abstract LEF, slow and fast Liberty (each corner in a session of its own),
netlist, SPEF and the SDC of each mode. The detailed router's log peaked at
7.2 GB. The sign-off's build folder held
hard links to r24's A0 results and A1 sources and netlist (the A1 RTL is
unchanged since r24) beside r27's A1 layout.

Sign-off with the release bars
------------------------------

``signoff run signoff/stereo_tracker_a1.toml --release -j 4`` from the
checkout of c9c3a18, beside other runs (about 80 minutes):

.. code-block:: text

   PASS  lock, size, placement, structure, design, frozen (9 of 9: ports, clock
         tree, placement, base layers, pins, pin order, outline, M1, listed),
         crossings, equiv, grid, lvs, electrical, parasitics, corners, slack,
         coverage, constrained, exceptions, clocks, sdc, bench, macros, power,
         ir, routing (rules: 0 violations), gatesim, rtl, mutants, drc, goals,
         faults, record (25 of 25)
   SIGNOFF PASS stereo_tracker-a1: 31 passed; not applicable: antenna, rebuilt, levels

============================ ======================= =======================
Figure                       A0 (r24)                A1 (r27)
============================ ======================= =======================
Setup, func, SS              +17.7 ps                +17.65 ps
Hold, worst corner           +0.80 ps (FF)           +0.80 ps (FF)
clk_core port skew, SS       41.5 ps                 41.5 ps
Clock slew, TT               59.98 ps                59.99 ps
Static drop VDD / VSS        1.37% / 0.99%           1.37% / 1.00%
Power, workload, TT          128.4 mW                128.4 mW (estimate)
Wire (sign-off)              674,270 um              675,984 um
============================ ======================= =======================

A0 of the release
-----------------

``signoff run signoff/stereo_tracker.toml --release -j 6`` on r24's A0
database (hard links to the same files), from the same checkout of c9c3a18,
beside other runs (about 50 minutes): SIGNOFF PASS stereo_tracker, 30 passed;
not applicable: frozen, antenna, rebuilt, levels (record 25 of 25). With the
A1 run above, this makes release 1.0: commit c9c3a18, layouts r24 and r27.
