Leaf span, register-file spares and a clean build
=================================================

Run r19 built the two-lane RTL of commit 21d3a7c from an empty build folder
at 8 threads, with the flow of commit a12f81b. Against run r16 it adds the
leaf span pass of the tree (a leaf net whose driver and flops span more than
45 um is split by a copy of its buffer, so the flops keep their number of
stages), the slew pass at 60 ps on the slow corner's estimate, six spare
groups on ``clk_ahb`` within 15 um of the register file at global placement,
a fallback for the macro clock taps in the north-east corner, and bounds on
the port-register pass.

.. code-block:: text

   outline: core 342.954 x 245.160 um at 46.0%, die 349.434 x 251.640 um, 87932 um2
   spares: 88 groups on a 11 x 8 grid, 6 beside the register file and the tie_carry loads
   clock_leaves: 185 leaf buffers cloned, 4 leaf buffers added
   macro_clocks: u_feature_tracker.u_table_1.u_macro has no tree net within 60 um, taps up to 86.1 um
   port_registers: clk_core worst 64.9 ps off, clk_ahb worst 49.9 ps off
   cts_post: 2984 cells added by hold repair
   grt_post: after repair  worst slack max 2.03, min -8.72 (203 hold buffers)
   grt: 682 s                                     0 overflow, 806,984 um
   route: 61 min, peak 32.7 GB                    0 violations, 673,198 um
   eco: 346 swaps
   final: 502 s                                   design area 38,732 um2

Trials on the way
-----------------

The tree step stopped twice before the run went on. The first version of the
span pass moved each split buffer to the middle of its half, and the macro
clock pass then found no free-running net within 60 um of the feature tables
in the north-east corner. With the buffers left in place it still found none
(nearest at 76 um), because the clean build's placement differs from r16's,
so a macro with no net within 60 um now taps the nearest nets, here up to
86 um away.

The unbounded port-register pass then gathered 61 ``clk_ahb`` port registers
on one inner tree net, and their clock pins read 406 ps of slew at global
routing. The pass now uses only nets that stay within the leaf span and 24
loads. Two passes for the late ``clk_core`` port registers (copies of a leaf
buffer beside them, and short stubs on inner tree nets) made other port
registers later by up to 14 ps and were not kept in this run.

Sign-off items on the routed database
-------------------------------------

``signoff run --only clocks,slack,electrical -j 4`` on the final database:

.. code-block:: text

   FAIL  electrical   slew/func/FF: 23 pins over; worst _081965_/A 0.3371 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.00852 ns, u_feature_tracker.current_descriptor[15]
                      to u_feature_tracker.u_table_0.u_macro/wd_in[15]; 13 of 30592 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk_core: 0.069556 ns (at most 0.05),
                      u_result_egress.sent at 0.4787, mean 0.4092; 3 of 220 over
                      slew/func/TT: 64.656 ps (at most 60), u_ahb_regs.write_fast_threshold; 1 of 14209 pins over
   figures: setup_slack_ns=0.018815 hold_slack_ns=-0.00852

================================== ======================= =======================
Figure                             r16                     r19
================================== ======================= =======================
Clock pins over 60 ps at TT        23, worst 94.5 ps       1, worst 64.7 ps
clk_core port-register skew, SS    43.6 ps                 69.6 ps
Hold, FF                           +0.001 ps               -8.5 ps (13 endpoints)
Setup, func, SS                    +38.4 ps                +18.8 ps
Spare groups on clk_ahb within     3                       4
25 um of the register file
Routed utilization                 46.11%                  46.07%
================================== ======================= =======================

The span pass cut the clock slew misses from 23 pins to one. The hold misses
are all at feature-table inputs, whose clock buffers hang on the late end of
the free-running tree (352 ps at the fast corner against 212 ps at the
launching flops), so their hold rests on hold buffers. The slew misses sit on
one net of 91 loads driven by ``place9898``: its driver sees 16 ps while its
far loads read 337 ps at the fast corner, which the placement estimate read
at about 160 ps. The late port registers are chain ends on spare flops in the
south-west corner of the free-running tree (65 ps after the mean on the
estimate) and ``u_result_egress.sent``.

Own checks: check_floorplan 22 of 22 (routed 46.07%); check_layout 9 of 12,
with the spare register file passing (4 groups: spare_5_5, spare_regs_0 to
spare_regs_2, within 0.6 um) and the three clock items failing (``clk_core``
insertion 366.6 to 509.0 ps and skew 142.4 ps, ``clk_ahb`` skew 85.6 ps, 13
of 23 macros not leading). The scan shift and reset simulations, the views and
the other sign-off checks were not run on this database.

What followed
-------------

A copy of the routed database went through a changed ECO stage, which first
swaps the clock buffer of a macro with a hold miss to SLVT: the buffers of
three feature tables were swapped and the other swaps fell from 346 to 122
(fast hold -4.3 ps on the ECO's own extraction, at inputs that the sign-off
read had met). Run r20 starts from r19's placement with chain ends kept off
spare flops and a stub pass for the late ``clk_core`` port registers.
