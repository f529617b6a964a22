Run r41: sign-off of release 1.2 with the reset mends, and A1 on it
=====================================================================

Run r41 continued on run r40's build folder in the working checkout (A0 of run r40,
unchanged: its content keys matched, so no A0 stage ran). Layout steps at 8 threads.

Own checks of a later level
---------------------------

check_floorplan's "utilization placed" item adds the tree and hold buffers still to
come to a placed database's utilization. The own-checks recipe of release 1.2 and A1
gives it the finished database, which holds them already, so it read 47.06% in run
r40. The item is now left out, with a NOTE line, when the database is finished
(``--finished``, given by the recipe); the "utilization routed" item judges it (46.38%
on release 1.2's database). Commit 66415c3.

The change, retried and finished again
--------------------------------------

``make eco1-layout`` at 66415c3 found netlist, placement, routing and the final step up
to date. Its first check ran the sign-off's equiv and rtl checks on the first patched
netlist again with signoff 1.6d: equiv PASS, rtl OPEN by its pending row with the same
538 registers and 510 macro inputs (points.txt: 524 registers unmatched, 51 undecided,
14 different, 80 names only in the netlist, the feature tracker's state among them).

A1 on run r40's final change (first attempt): ``make a1-layout`` mapped both changes,
and its route check found one marker that A0 lacks (corner spacing on M2 between
``spare_4_5_low`` and ``eco1_net_2458``); the second attempt, without spare group
``spare_4_5``, passed. The A1 timing step then failed one item::

    a1_timing: func  slow    setup   WNS  +9.87 ps  at least +10.0 ps  FAIL
               (u_result_egress.sent$_SDFF_PN0_/QN to u_result_crc.candidate[10]$_DFF_P_/D)

The change's final step had aimed its setup pass at exactly +10 ps and left that path
at +10.6 ps; the sign-off command read +10.6 ps on the change too (its run was stopped
after 26 checks had passed, since the change was then made again). A1 does not touch
the path; its own extraction read it 0.7 ps lower. The pass now aims at +15 ps (commit
ac5ef5d), and the final step ran again on the same routed database::

    eco1: setup eco1_cell_1185 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: setup eco1_cell_1174 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: setup eco1_cell_1173 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: setup eco1_cell_257 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: 4 cells swapped to SLVT for setup
    eco: setup    slow setup WNS     16.1 ps  TNS        0.0 ps
    eco: 52 cells swapped to RVT for hold
    eco: repaired slow setup WNS     16.1 ps  TNS        0.0 ps
    eco: repaired slow hold  WNS     19.0 ps  TNS        0.0 ps
    eco: repaired fast hold  WNS      6.0 ps  TNS        0.0 ps

The final step took 24 minutes (6_final.odb sha256 390e50809d46..., 6_final.gds
sha256 4119d82865e1...). ``make eco1-frozen-check`` passes against the committed
table.

The change's checks
-------------------

``make views-eco1`` wrote and checked the views of the change (stand-alone SDC: 4 of 4
cases equal to the mode's own constraints). The own checks of the change, run one by
one as the recipe runs them (the four-state reset on the copy that ``make
eco1-sources`` had written for this commit, since a sign-off run was reading it):
check_floorplan 22 of 22 with the NOTE for the placed item, check_layout 10 passed and
4 open by their pending rows (``clk_core`` 295.0 to 431.6 ps, skew 136.6 ps;
``clk_ahb`` skew 101.9 ps; macro lead -30.2 to 26.8 ps; 2,039 hold buffers),
four-state reset 18 of 18, scan shift 10 of 10.

``signoff run signoff/stereo_tracker_eco1.toml -j 6 --record`` (without ``--release``;
5,132 s)::

    SIGNOFF OPEN stereo_tracker-eco1 (not signed off): 28 passed; open: rtl;
    not applicable: antenna, rebuilt, levels, faults, record

=========================== ======================= ===========================
Figure                      Release 1.1 (run r36)   Release 1.2 (run r41)
=========================== ======================= ===========================
Setup, func, SS             +20.0 ps                +16.1 ps
Hold, func, FF              +3.95 ps                +3.68 ps
Hold, func, TT / SS         +12.5 / +17.1 ps        +13.3 / +18.5 ps
Setup, func, FF             +235.1 ps               +216.2 ps
Power (workload, TT)        127.95 mW               128.29 mW
Static drop                 1.27%                   1.27%
Placed cells                68,181                  70,592
Utilization (routed)        45.97%                  46.38%
Wire (router; sign-off)     668,892 um              722,807 um
Router and DRC violations   0, 0                    0, 0
=========================== ======================= ===========================

Wire by layer in the change: M2 134,710, M3 231,350, M4 155,941, M5 100,757, M6
87,637, M7 12,413 um. Frozen figures of the sign-off: 2,807 cells added, 396 removed,
82 resized, 0 moved, 5,844 nets routed again. The power and timing figures rest on the
fakeram macros' typical-only views and are estimates. The rtl check is open by its
pending row as before (538 registers, 510 macro inputs); its record row is in
runs/signoff.csv.

A1 on the finished change
-------------------------

``make a1-layout`` (64 minutes with the first attempt's timing above; this time
about the same) again needed two route attempts: the first left the same corner-spacing
marker on M2 between ``spare_4_5_low`` and ``eco1_net_2458``, and the second, without
the group ``spare_4_5``, passed its route check. The A1 timing step passed 22 of 22
items: setup +15.44 ps at SS (``u_result_egress.sent`` to
``u_result_crc.candidate[15]``), hold +3.68 ps at FF and +17.79 ps at SS, clock slew
43.45 ps at TT, ``clk_core`` port registers within 44.69 ps of their mean at SS.

A1's own checks (run one by one, as for the change): check_floorplan 22 of 22 with the
NOTE for the placed item, four-state reset of the A1 sources 18 of 18, scan shift of the
A1 database 10 of 10 (every chain), ``make compare-base-layers`` 20 layers below V1
identical. ``make views-a1`` wrote the views (stand-alone SDC: 4 of 4 cases equal).

A part of the A1 sign-off (``--only size,structure,placement,frozen,equiv,parasitics,
electrical,slack,corners,clocks,lvs,grid,crossings``, -j 6) passed size, structure,
placement, crossings, grid, lvs, electrical, parasitics, slack (setup +15.4 ps at SS,
hold +3.7 ps at FF) and corners, and failed frozen: the M1 exception list of
``signoff/stereo_tracker_a1.toml`` still named the nets of an earlier mapping
(``a1_read_status_low``, ``a1_status_word_upper_next``) and lacked ``a1_read_status``,
whose new VIA12 make a1-layout lists in ``a1_new_vias.txt``. With the list set to that
file's 21 nets, ``--only frozen`` passed 9 of 9. Clocks passed 16 of 16. Equiv ended in
ERROR, 5 of 6 items: 31 of 14,324 registers' next states undecided, all in the frame
CRC (``u_result_crc.candidate[0..31]``, points.txt in the check's folder). The change's
own sign-off proved the same cones against release 1.2's synthesized netlist (equiv 6
of 6); A1's reference is A1's own synthesis, whose CRC logic may be built differently
from the cones copied into the change. That cause was not checked. ``--only equiv`` run again
alone on the idle machine at -j 8 gave the same ERROR (31 undecided, 340 s), so load was
not the cause; it was not run with more time (the configuration's patience). Not run on this A1: the whole sign-off command (lock, design,
bench, coverage, mutants, gatesim, rtl, macros, routing, power, ir, drc, sdc,
constrained, exceptions, goals, record).
