A1 route with the A0 wiring held as obstructions
================================================

Run r26 made the A1 layout again on run r24's signed-off A0 database, with
``make a1-layout`` at 4 threads (A0_ODB set to r24's 6_final.odb) from the
working tree that became commit 1f520b2 (a1_eco.py and a1_route.py as
committed but for one comment), and ran the sign-off command on it from the
checkout of 1f520b2.

Why the A1 route of r24 failed
------------------------------

On r24's A1 layout the sign-off's routing check found 19 corner-spacing and
end-of-line violations on M2 and M3, and its DRC deck 8 corner-to-corner
markers, each between a wire that the A1 route drew and an A0 wire. The
route's own report was clean. Probes with ``drt::check_drc`` on that
database, in a 4 um window at one marker (``_000400_`` against
``a1_drops_differ1`` on M2 and M3), gave:

.. code-block:: text

   A0 net as a regular wire              marker reported (2, as the sign-off)
   A0 net as a special net and wires     no marker
   A0 net as block obstructions          marker reported (4)

So the detailed router, which held every A0 net as special wiring in its
scratch session, applied no corner-spacing or end-of-line rule between its
new wires and the A0 wires, and judged its route clean.

Change
------

``flow/a1_route.py`` keeps every other net special, so that neither router
takes it up, but draws its wiring near the new routes (segments, via pads
and cuts, and the minimum-area patches that the path walk leaves out) as
block obstructions. The router then reports one marker that it does not
resolve in 32 iterations, an end-of-line keep-out of ``spare_regs_0_low``
against obstructions at (118.247, 247.446) um on M2; it no longer fails on
its own report but on unrouted nets.

``flow/a1_route_check.py`` (new, run by ``make a1-layout`` after the route)
judges the spliced database with every net as drawn: ``drt::check_drc`` in
20 um windows around all new wiring on A1 and on A0, in two processes side by
side; every A1 marker that A0 lacks in the same window is checked again in a
4 um window centred on it, on both, and any marker left fails. check_drc
over the whole routed area took 26 GB and was stopped by the kernel; in the
20 um windows it reports 131 markers on A0 that the sign-off does not count.

Seen to fail on a bad input: on r24's A1 database (the route that the
sign-off failed) the check fails with 19 markers, the same 19 nets, layers
and places as the sign-off's routing check.

Results
-------

.. code-block:: text

   a1_eco: tie-break: 0 spare gates, 0 spare flops, 2 spare tie cells (2 TIELO)
   a1_eco: queue-overflow: 30 spare gates, 9 spare flops, 0 spare tie cells
   a1_eco: 321 A0 VIA12s kept in place on the reached pins, 30 new VIA12s inside their pins
   a1_route: 69825 nets held as special nets, 740794 obstructions of their wiring
   a1_route: 73 nets to route
   a1_route: 1 routing violations against the held wiring as obstructions, 0 nets without wires
   a1_route: 0 router VIA12s inside their pins
   a1_route: 1812.6 um of new wire
   a1_route_check: 5163 new rectangles of 75 nets in 23 windows of 20 um with 1 um margins
   a1_route_check: 128 markers on A1 and 131 on A0 in the windows, 5 of A1's not on A0
   a1_route_check: 5 markers checked again in 3 windows centred on them
   a1_route_check: 0 markers of A1 that A0 lacks in the centred windows
   PASS a1_route_check: the new wiring adds no marker
   PASS base layers: 20 layers below V1 identical        (make compare-base-layers)

The five grid-window markers were same-net spacing and end-of-line markers on
``_051610_`` at (122.351, 175.572) um on M2, where the A1 wiring overlaps the
A0 wiring of that net without a gap; the centred window reports none. The
detailed router's own log peaked at 7.1 GB, and the final stage took 8
minutes. The check above was run by hand with the committed script on the
route's database (``make a1-layout`` had stopped at an earlier version of the
check, without the centred windows), and the final stage by the recipe's own
command.

The run's build folder held hard links to r24's A0 results and A1 sources and
netlist (the A1 RTL is unchanged since r24), and r26's A1 layout.

Sign-off
--------

``signoff run signoff/stereo_tracker_a1.toml --release -j 4`` on this layout,
from the checkout of 1f520b2, beside other runs. It was stopped after 29
minutes, once these had been reported:

.. code-block:: text

   PASS  lock, size, placement, structure, design, frozen (9 of 9), grid,
         crossings, lvs, electrical, slack, corners, macros, power, equiv,
         exceptions, constrained, clocks, sdc, ir, coverage, routing (5 of 5), bench
   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 69735 loaded nets have no or partial parasitics
         (unrouted or open?): spare_5_5_flop0_scan       (TT and FF the same)

The routing check, which failed r24's A1 layout on 19 markers, passes. The
parasitics miss is an open: ``spare_5_5_flop0_scan`` keeps its A0 wiring and
gains the load ``spare_regs_4_xnor2x1/B``, and its new M4 wire met the A0
wiring only on an M4 minimum-area patch (174.828 to 174.889, 161.328 to
161.352 um), which extraction does not read. The kept net's wiring had become
its pin in the router's session with its patches, which the merged change of
``wire_patches`` had added to the shapes of a wire. The LVS check, which
traces the GDS, passed it. Commit c9c3a18 leaves a kept net's patches out of
its pin, and a1_route_check.py now first checks that each routed net joins
all its pins without its patches; that check fails on this database
(``spare_5_5_flop0_scan`` in two groups of pins) and passes on r24's A1
database. The DRC deck had not finished when the run was stopped. Run r27
made the layout again with that commit.

A0 with the release bars
------------------------

``signoff run signoff/stereo_tracker.toml --release -j 4`` on r24's A0
database (the same files), from the checkout of 1f520b2, beside the A1 run
above, run r25 and run r27's layout: 29 checks passed, the record among them
(25 of 25), and routing reported an error: one of its tile processes
(``tile17-3``, about 9 GB) was stopped by the kernel for want of memory
(``openroad exited with -9``), so the verdict was SIGNOFF FAIL. It is not
counted as a pass.
