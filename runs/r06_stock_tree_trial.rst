Trial of the stock clock tree
=============================

A trial, not a stage of the committed flow: ORFS's clock-tree step with its
own settings (``CTS_BUF_DISTANCE`` 60) on a copy of run r04's placed
database, 8 threads, with timing repair after the tree done by a scratch hook
that sources the functional SDC again with ``::clock_tree_built`` set and
repairs setup, then hold with a 10 ps margin. The step took 847 s and 2.4 GB.
Slack uses placement parasitics. The design area after the tree, before hold
repair, is 41,068 um2.

.. code-block:: text

   Clock clk_core
    676.78 source latency u_feature_tracker.tracker_free[1]$_SDFF_PN0_/CLK ^
   -338.75 target latency u_candidate_queue.u_control_gate.u_icg/CLK ^
    330.78 setup skew
   [INFO RSZ-0046] Found 8932 endpoints with hold violations.
       final |       0 |   12737 |            0 |    +3.0% | -98.172 | -16811.713 |
             u_line_buffer_l.g_half[1].held[2]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 1.19
   worst slack min -98.17

``check_layout.py`` on the result:

.. code-block:: text

   FAIL clock tree clk_core: 16154 flops at the slow corner, insertion 496.3 to
        702.2 ps (limit 300), skew 205.9 ps (limit 30), placement estimate
   FAIL clock tree clk_ahb: 433 flops at the slow corner, insertion 313.7 to
        370.7 ps (limit 300), skew 57.0 ps (limit 30), placement estimate
   FAIL macro clock lead: 23 macros lead the clk_core flop mean by -63.9 to
        36.2 ps at the fast corner (target about 36) and -88.4 to 75.5 ps at the
        slow corner (budget 65)

Setup held (+1.2 ps after one repaired endpoint, an ICG enable in
``row_align``), but the stock tree is not usable. It balances the gated
branches against the free ones only coarsely (206 ps of skew among flops
against the plan's 30 ps), so the chains, stitched by location across leaves,
need 12,737 hold buffers against the 4,000 budgeted (design review R11) and
still miss hold by 98 ps on shift paths. The hold buffers also dilute the
spare groups to 1.60% of the cells.

What follows for the clock-tree stage: a tree of the project's own with the
trunk on M5 and M6 and the clock wire resistance of M5 (``set_wire_rc
-clock``), the macros' clock pins taken off before the tree and hung ahead of
the flops' leaves afterwards (R11), gated branches balanced against the free
ones, and chains reordered by clock leaf before hold repair.
