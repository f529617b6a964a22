Port-register swap in the ECO: A0 signed off
============================================

Run r24 took run r23's routed database (synthesis to detailed routing built
from an empty folder at commit 5af6c63) and ran the ECO and final stages of
commit c1144e0 at 8 threads. The ECO gives a port register more than 35 ps
after the mean of the ``clk_core`` port registers (110 ps for ``clk_ahb``) the
SLVT flavour of its own clock driver. Its one swap of that kind:

.. code-block:: text

   eco: port register u_result_egress.sent$_SDFF_PN0_ clock buffer port_register_buffer_0
        BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 28.7 ps after the mean
   eco: repaired slow setup +29.8 ps, hold +3.1 ps; fast hold +0.4 ps; 30 swaps
   final: 470 s

Two trials on the way changed nothing that was kept. A margin of 40 ps left
``sent`` alone, as the ECO's timing read it at 39.7 ps where the sign-off's
read 50.2 ps at SS. A walk up the clock path, as the ECO's hold repair does,
swapped three ``clk_ahb`` trunk buffers for ``u_ahb_regs.held`` and moved
every register of that branch. The ECO now swaps only the register's own
driver.

Sign-off of A0
--------------

``signoff run signoff/stereo_tracker.toml -j 8 --record`` on the final
database, from the checkout of b1d662d (42 minutes):

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, lvs, crossings,
         electrical, parasitics, slack, corners, coverage, bench, macros,
         exceptions, constrained, clocks, sdc, power, ir, routing, gatesim, rtl,
         mutants, drc, goals, faults
   SIGNOFF PASS stereo_tracker: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, record

============================ ======================= =======================
Figure                       r23                     r24
============================ ======================= =======================
clk_core port skew, SS       50.25 ps (sent)         41.5 ps (window[615])
clk_core port skew, TT / FF  47.4 / 45.1 ps          40.1 / 40.6 ps (sent)
Clock pins over 60 ps at TT  0, worst 59.98 ps       0, worst 59.98 ps
Setup, func, SS              +18.2 ps                +17.7 ps
Hold, worst corner           +0.80 ps (FF)           +0.80 ps (FF)
Static drop VDD / VSS        1.37% / 0.99%           1.37% / 0.99%
Power, workload, TT          128.4 mW                128.4 mW
============================ ======================= =======================

``signoff run signoff/stereo_tracker.toml --release -j 8`` on the same
database, from the checkout of 04f967b (43 minutes), also ended in SIGNOFF
PASS stereo_tracker with 30 checks passed, the record of runs/signoff.csv
among them (25 of 25 figures within their tolerance).

The worst clock pin, ``u_calibration_cdc.settle_count[2]``, passes its 60 ps
by 0.02 ps at TT, and the worst hold path 0.8 ps at FF, so small changes to
the routed block can break either.

Own checks on the final database (``make own-checks``): check_floorplan 22 of
22 (routed 46.08%), four-state reset 18 of 18, scan shift 10 of 10 (chains of
1,965 to 1,966 flops and 452), check_layout 9 of 12. The three misses are the
plan's tree targets: ``clk_core`` insertion 369.8 to 510.4 ps and skew
140.6 ps, ``clk_ahb`` insertion 233.3 to 324.6 ps and skew 91.3 ps, macro lead
-65.3 to 32.0 ps at the fast corner with 13 of 23 macros not leading.
``make views`` wrote the A0 views.

A1 on r24
---------

``make a1-synth``, ``make a1-layout``, ``make views-a1`` and
``make compare-base-layers`` ran on r24's final database with the ECO of
commit a2c4568, which uses a spare only where the router can leave its pads
on M2:

.. code-block:: text

   a1_eco: 19 spare cells left out, a flop's D covered on M2 by other nets, no VIA12
           fitting on a gate's output or no way out of a pin's M2 to a free M3 track
   a1_eco: tie-break: 0 spare gates, 0 spare flops, 2 spare tie cells (2 TIELO)
   a1_eco: queue-overflow: 30 spare gates, 9 spare flops, 0 spare tie cells
   a1_route: 0 routing violations, 0 nets without wires
   a1_route: 0 router VIA12s inside their pins
   a1_route: 1819.2 um of new wire
   PASS base layers: 20 layers below V1 identical

``signoff run signoff/stereo_tracker_a1.toml -j 6 --record`` on that layout,
from the checkout of b1d662d (about 60 minutes beside the A0 runs and CI):

.. code-block:: text

   PASS  lock, size, placement, structure, design, frozen, grid, crossings, lvs,
         equiv, electrical, parasitics, slack, corners, bench, exceptions,
         constrained, clocks, sdc, power, macros, coverage, ir, gatesim, rtl,
         mutants, goals, faults
   FAIL  routing  rules/Corner_Spacing/M2: 3, rules/Corner_Spacing/M3: 12,
                  rules/Lef58EolKeepOut/M3: 3, rules/Lef58SpacingEndOfLine/M3: 1
   FAIL  drc      rule/M2.S.6: 1, rule/M3.S.6: 7 (corner-to-corner spacing, 20 nm),
                  on 182 of the die's 910 windows
   SIGNOFF FAIL stereo_tracker-a1 (not signed off): 28 passed; failed: routing, drc

Every violation lies on a net that the A1 route drew: a new net, or an A0 net
that gains loads and whose wiring the route cut to its routing area (such as
``_051579_`` and ``net173``), against an A0 wire. The router's own report in
its scratch session read none of them, for two causes found by probes on the
A1 database:

* The route holds A0 nets as special wires, and the detailed router applies
  no corner spacing or end-of-line rule against special wires. On a cut-out
  of the A1 database around ``_029931_`` and ``a1_restarted_n`` (113.463,
  199.181 um), ``check_drc`` found no marker with ``_029931_`` held as a
  special wire, and the sign-off's Corner Spacing marker on M3 with the same
  shapes as a regular wire. The A0 VIA34 pad and the new VIA23 pad stand
  9 nm and 20 nm apart at their corners, against 20 nm.
* The path walk in flow/wire_shapes.py leaves out the minimum-area patches of
  a wire, so neither the ECO nor the route sees them. A new VIA12 pad of
  ``a1_status_word_upper`` meets an M2 patch of ``_014067_`` corner to
  corner, and ``a1_drops_seen`` ends 21 nm from an M3 patch of ``net10760``
  (31 nm needed).

A trial that kept the patches removed those two markers. A check over the
routing area with every held net as regular wiring then found 13 corner
spacing violations of the new wiring, and a second routing round with
keep-outs at those markers did not converge (a short, then 1 to 4 violations
at iteration 23 of 32) before the session's time ran out. Neither change was
taken into the project.
