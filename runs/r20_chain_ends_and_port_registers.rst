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

``signoff run signoff/stereo_tracker.toml -j 6`` on the final database was
stopped after 15 minutes, once slack and clocks had been judged, to take the
ECO change below. Until then:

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
swaps. Drc, routing, power, ir, gatesim, rtl, mutants, goals and faults were
not reached.

The one clock pin over the slew limit is ``u_result_egress.sent``, the
register that the port-register pass moved onto an inner tree net
(``net11046``, 9 loads) with a stub of about 17 um: its skew is now within
budget, and its slew is twice the limit. The pass checks arrival only, not the
slew that a stub gives.

The remaining hold miss has only an RVT port buffer on its data path, which
the ECO cannot slow. The ECO now also swaps the capture flop's clock buffer in
that case. On a copy of r20's routed database it swapped
``clock_leaf_clone_30`` and ``clkbuf_leaf_78_u_disparity_engine.u_window_gate.gated_clk``
to SLVT and read hold met at both corners on its own extraction (+4.3 ps slow,
0.0 ps fast, 79 swaps).

Own checks on the final database: check_floorplan 22 of 22 (routed 46.07%),
four-state reset 18 of 18, scan shift 10 of 10, check_layout 9 of 12 (spare
register file 4 groups; the ``clk_core`` tree at 368.5 to 509.4 ps of
insertion and 140.9 ps of skew, ``clk_ahb`` skew 87.1 ps, and the macro lead
fail). ``make views`` wrote the A0 views.

``make a1-layout`` on the final database mapped both changes (30 spare gates
for the overflow bit) and stopped at its own check: new wiring of
``a1_drops_same`` on M2 left the routing area of the scratch session.
