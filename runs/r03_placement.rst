Placement after the counter fix
===============================

Run ``make place`` (8 threads) on the RTL of commit a83b6b3 with the flow as
it was committed in 3bbc447 before its last two changes (spare groups of eight
gates, no supply connection after setup repair). Synthesis 240 s, floorplan
135 s, placement 1,284 s (global placement 11:37 at 2.15 GB), 2.2 GB of
resident memory at most. A rerun gave the same slack, counts and picture.

Slack at the slow corner, functional mode, ideal clocks and placement
parasitics, from ``3_detailed_place.rpt``:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 18.06

The worst path is the ``res_tvalid`` output: the synchronized core reset runs
through four buffers and a NOR after the valid register (+18 ps). Then come
the drop total (+63 ps) and the port counters (+81 ps). The lanes had +199
ps, the engine's control +172 ps, the best-cost loop +533 ps, the ring macro
inputs +323 ps, and ``clk_ahb`` +557 ps.

The floorplan check on this database found two faults in the flow, and the
scan shift simulation a third:

- 168 supply pins of buffers inserted by setup repair were on no supply net.
  The repair hook now ends with ``global_connect``.
- The spare groups made 1.60% of the instances (108 groups of eleven cells),
  short of the required 2%. Groups now hold eleven gates (NAND2, NOR2 and INV
  twice), fourteen cells in all.
- Each spare tie net had the name of its tie cell, so the written netlist was
  not legal Verilog. The nets are now named ``spare_*_low``.

================================ ============ ==========
Figure                           r02          r03
================================ ============ ==========
Worst setup slack, slow corner   -324 ps      +18 ps
TNS                              -9,300 ps    0
Design area (with macros)        40,057 um2   40,173 um2
Utilization (placed)             44%          44.0%
================================ ============ ==========
