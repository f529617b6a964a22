Chain ends off the spare flops
==============================

Run r20 started from run r19's placed database (same synthesis, outline,
spares and placement, whose stage keys match) and ran the tree, global and
detailed routing, the ECO and the final stage again with the flow of commit
1aeaf6e at 8 threads. Against r19 it keeps spare flops off the ends of the
scan chains, hangs a ``clk_core`` port register that is still 35 ps off the
mean on an inner tree net within 20 um, and its ECO first swaps the clock
buffer of a macro with a hold miss to SLVT. Its first detailed route was
killed by the kernel when a second process took the memory; the second ran
to the end.

.. code-block:: text

   scan_restitch: 4 chain ends moved off spare flops
   port_registers: clk_core, 1 registers on inner tree nets, worst 40.4 ps off
   cts_post: 3006 cells added by hold repair
   grt_post: after repair  worst slack max 1.62, min -8.83 (204 hold buffers)
   route: 65 min, peak 32.1 GB                    0 violations, 673,566 um
   eco: feature tables u_table_0, u_table_1, u_table_3: clock buffers to SLVT
   eco: 77 swaps; final: 515 s                    design area 38,733 um2

Sign-off
--------

A first ``signoff run signoff/stereo_tracker.toml -j 6`` on the final database
was stopped after 15 minutes, once slack and clocks had been judged, to take
the ECO change below. Until then:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings, lvs,
         electrical, parasitics, corners, coverage, macros, bench, exceptions,
         constrained, sdc
   FAIL  slack        hold/func/SS: -0.000536 ns, scan_in[7] to u_calibration_cdc.hold[72]/SI;
                      1 of 30592 endpoints miss
   OPEN  clocks       slew/func/TT: 122.23 ps (at most 60), u_result_egress.sent/CLK; 1 of 14209 pins over

The port-register skew passed in every corner and mode (r19: 69.6 ps at SS),
the electrical check passed (r19 had 23 pins over the slew limit on one net at
the fast corner), and hold at the feature tables passed after the clock buffer
swaps.

The one clock pin over the slew limit is ``u_result_egress.sent``, the
register that the port-register pass moved onto an inner tree net
(``net11046``, 9 loads) with a stub of about 17 um: its skew is now within
budget, and its slew is twice the limit. The pass checks arrival only, not the
slew that a stub gives.

The remaining hold miss has only an RVT port buffer on its data path, which
the ECO cannot slow. The ECO now also swaps the capture flop's clock buffer in
that case (commit adc8414). The ECO and final stages ran again on r20 with
it: ``clock_leaf_clone_30`` and
``clkbuf_leaf_78_u_disparity_engine.u_window_gate.gated_clk`` went to SLVT,
79 swaps in all, and the ECO read hold met at both corners (+4.3 ps slow,
0.0 ps fast).

Whole sign-off on the database after that ECO, ``signoff run
signoff/stereo_tracker.toml -j 8 --record`` (47 minutes):

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings, lvs,
         electrical, parasitics, coverage, corners, slack, bench, constrained,
         exceptions, sdc, macros, power, gatesim, routing, rtl, mutants, drc,
         goals, faults
   OPEN  clocks       slew/func/TT: 122.23 ps (at most 60), u_result_egress.sent/CLK; 1 of 14209 pins over
   ERROR ir           drop/VDD: power.sources: ['M9', 259.34, 23.24] lies on no wire of VDD
   SIGNOFF FAIL stereo_tracker (not signed off): 27 passed; failed: ir; open: clocks
   figures: synth_cells=62445 die_area_um2=87932 power_mw=128.4 setup_slack_ns=0.021853
            hold_slack_ns=0.000189 frame_rate_fps=261.69 candidate_latency_beyond_lanes=27

The committed supply feed points were those of r16's grid, whose die is
0.27 um wider, and one VDD point fell off its strap. Written again from r20's
floorplan (commit e9ad46f), ``signoff run --only ir -j 2`` passed: 1.34% on
VDD at ``clkbuf_leaf_11_clk_core`` and 0.99% on VSS (runs/ir_vdd.png,
runs/ir_vss.png). ``make signoff`` runs ``check-sources`` first, which would
have stopped on the stale points; this run called the command directly.

================================== ======================= =======================
Figure                             r16                     r20
================================== ======================= =======================
Clock pins over 60 ps at TT        23, worst 94.5 ps       1, worst 122.2 ps
clk_core port-register skew, SS    43.6 ps                 within 50 ps
Setup, func, SS                    +38.4 ps                +21.9 ps
Hold, worst corner                 +0.001 ps (FF)          +0.19 ps (FF)
Static drop VDD / VSS              1.24% / 0.97%           1.34% / 0.99%
Power, workload, TT                128.6 mW                128.4 mW
Faults                             error (clean block      17 of 17
                                   failed an item)
================================== ======================= =======================

Own checks on the final database: check_floorplan 22 of 22 (routed 46.07%),
four-state reset 18 of 18, scan shift 10 of 10, check_layout 9 of 12 (spare
register file 4 groups; the ``clk_core`` tree at 368.5 to 509.4 ps of
insertion and 140.9 ps of skew, ``clk_ahb`` skew 87.1 ps, and the macro lead
fail). ``make views`` wrote the A0 views.

``make a1-layout`` on the final database mapped both changes (30 spare gates
for the overflow bit) and stopped at its own check: the detailed router left
its guides and put two short M2 jogs of ``a1_drops_same`` where the scratch
session held no cells. With M2 to M7 blocked outside the routing area
(commit c28b3c1) it routed 75 nets and 3,112 um of new wire with no violation
and no router VIA12, the two GDS are identical below V1, and the A1
configuration's frozen and lvs pass. Its electrical check finds 24 pins over
the slew limit at the slow corner (worst 515 ps at ``spare_7_6_nor2x1/A`` on
``ahb_reset``, 218 um of wire) and 8 at the typical corner, and no capacitance
miss. No other A1 check ran on this database.
