Placement of the RTL after the second review
============================================

The RTL of commit 66ba543 carries the fixes of the second review (design
review S2 to S5): abandoned frames in ``row_align`` and ``candidate_queue``,
one track ID per previous feature in ``feature_tracker``, the maximum cost
for disparities outside the census in ``disparity_engine``, and the refused
register transfer in ``ahb_regs``. The flow of that commit ran through
placement on 6 threads, and the netlist checks of the sign-off command ran
on its synthesized netlist.

.. code-block:: text

   outline: synthesized 73460 cells of 10945 um2, 16404 flops, macros 27387 um2
   outline: cells and taps 14448 um2, core 356.83 x 253.80 um at 46.2%
   Design area 39535 um^2 44% utilization.          (after the SDFH swap)
   Design area 40149 um^2 44% utilization.          (placed)
   worst slack max 23.78
   tns max 0.00

=================================== ============== ==============
Figure                              r04 (3bbc447)  r07 (66ba543)
=================================== ============== ==============
Synthesized cells                   73,558         73,460
Flops                               16,368         16,404
Placed WNS at the slow corner       +6.7 ps        +23.8 ps
Placed design area                  40,201 um2     40,149 um2
Core                                356.94 x       356.83 x
                                    255.96 um      253.80 um
=================================== ============== ==============

The fixes cost about 100 cells net, and timing at placement improved. The
scan netlist (after the SDFH swap, before taps) has 39,535 um2 of design area
with the macros' 27,387 um2, and the outline that 46% utilization gives at
1.4:1, with the planned tree, hold and spare cells, is 356.83 x 253.80 um.

On the placed database, ``check_floorplan.py`` passed 20 of 20 items and
``signoff run --early`` passed lock, placement, exceptions, constrained and
sdc. On the synthesized netlist, the sign-off command's gate simulation
failed every run from its all-ones start with "first ERROR cycle not
followed by the second": the bench remembered a register-port response from
the two cycles before the synchronized reset first acts, which the interface
specification leaves undefined. With that memory kept only while the check
runs (commit d9e2602), gate simulation of the synthesized netlist passed 12
of 12 runs. The size check passed under the locked 102,000 cells.
