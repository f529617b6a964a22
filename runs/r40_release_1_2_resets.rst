Run r40: release 1.2 with the reset mends, on a rebuilt A0
============================================================

Release 1.2 gained two mends of its resets, as patches applied after the frame CRC's:
``eco/frame_start_keep.patch`` (a core reset keeps a frame-start beat that waits in a
pixel port register, and a reset during which ``rst_ahb_n`` is also low, as at
power-up, empties the port) and ``eco/ahb_power_up.patch`` (a transfer addressed
during the register reset gets the two-cycle ERROR at once, and the hold flop that
could power up stalling a single-slave layer is gone). The machine was new, so A0 was
built again first. All layout runs at 8 threads, in the working checkout.

A0 rebuilt
----------

``make final`` of commit 0628509's flow (unchanged since release 1.1) from an empty
build folder took 2 h 1 min. ``make views``, ``make check-sources`` and ``make
own-checks`` then passed: check_floorplan 23 of 23, check_layout 10 passed and 4 open
(its pending rows, with run r36's figures to the tenth of a ps: ``clk_core`` 294.7 to
429.9 ps and 135.2 ps of skew, ``clk_ahb`` 97.4 ps, macro lead -32.1 to 26.4 ps, 1,966
hold buffers), four-state reset 18 of 18, scan shift 10 of 10.

Function checks of the patched copies
-------------------------------------

On commit bf1460b (release 1.2 and A1 copies with both mends), at 3 jobs each:

========================== ====================== ======================
Check                      Release 1.2            A1
========================== ====================== ======================
model self-checks          26 of 26               26 of 26
four-state reset           18 of 18               18 of 18
four-lane bench            3 of 3 (4 of 4 with    3 of 3
                           the start-reset run)
assertion bench            45 of 45               45 of 45
bench (sign-off)           16 of 16 items         16 of 16 items
coverage, lines/branches   99.458% / 99.109%      99.458% / 99.109%
mutants, all/control       29 of 30 / 18 of 20    29 of 30 / 18 of 20
========================== ====================== ======================

Without the RTL of ``frame_start_keep.patch`` (bench kept) the ``reset_status`` run
with ``+start_case`` fails at two and four lanes (32 errors, first "record 0 (frame 0)
differs" after the first core reset); its second case (the reset after an abandon)
was not seen failing on its own, since the run stops at the error limit in the first.
Without the RTL of ``ahb_power_up.patch`` the four-state reset fails 2 of 18
(``ahb_hreadyout`` unknown at 10 of 407 power-up checks, ``ahb_hresp`` at 11); a
two-state start with ``held`` 1 and ``ready_register`` 0 gave ``ahb_hreadyout`` 0
through the reset and an ERROR after it.

The ECO stage
-------------

``make eco1-layout`` first stopped in the netlist step on the changed reset of
``beat_valid``: synthesis names it ``beat_valid$_DFF_P_`` where release 1.1 has
``beat_valid$_SDFF_PN0_``, so the step took both port registers as gone and the port
clock gates' enables as changed. A register is now matched by its RTL name when its
flop kind changes. It then stopped on the register reset's new synchronizer, whose
cone holds no start register to take a scan enable from; such a register now takes
that of the first start register after it. The third start (commit 2c1220b)::

    eco1_netlist: register u_ahb_regs.held$_DFF_P_ is gone
    eco1_netlist: 37 registers changed, 232 new
    eco1_netlist: u_ahb_regs.hreadyout$_DFF_P_/SI takes the scan input of the dropped register u_ahb_regs.held$_DFF_P_
    eco1_netlist: 2693 cells added (232 registers, 130 port taps), 396 removed, 37 registers take new logic, 800 start nets changed
    PASS  equiv        6 of 6 items passed, 81 s
    OPEN  rtl          4 of 6 items passed, 545 s   (538 registers, 510 macro inputs; its pending row)

Placement (632 s): 0 start cells moved, 17 added leaf drivers, 232 scan enables on 48
nets of the ``scan_en`` tree, chains 0 to 6 within 1.11%; new ``clk_core`` flops 341.2
to 429.8 ps within release 1.1's 318.1 to 452.5 ps, new ``clk_ahb`` flops 208.3 to
243.4 ps within 204.9 to 307.1 ps; 22 CRC flops over the tree's 30 ps target (largest
+36.2 ps); start registers moved at most 12.07 ps, 51 over 10 ps; port registers'
means unchanged (373.77 and 234.68 ps). runs/r40_eco1_placed.png shows the new cells.

Routing (7,280 s): the first detailed routing met DRT-1231 on the same start pin as in
every earlier trial (``u_census_ring_l.captured_4[39]/D``), lost the five nets' wires
and ran again to 0 violations. Repair::

    eco1_route: routed   slow setup WNS    -74.2 ps  TNS     -267.9 ps
    eco1_route: routed   slow hold  WNS    -38.7 ps  TNS     -103.2 ps
    eco1_route: routed   fast hold  WNS    -35.9 ps  TNS     -401.5 ps
    eco1_route: repair added 97 cells, resized 3 to another footprint and swapped 32 to
                another threshold flavour, 190 nets to route again
    (second setup pass at its estimate +30.1 ps; hold pass 73 buffers, +4.3 ps)
    eco1_route: repaired slow setup WNS     -8.2 ps  TNS       -8.2 ps
    eco1_route: repaired slow hold  WNS     19.0 ps  TNS        0.0 ps
    eco1_route: repaired fast hold  WNS      2.5 ps  TNS        0.0 ps

The repair times new wires on their global routes; once routed, one CRC input missed
(``u_result_egress.sent`` to ``u_result_crc.candidate[6]``, -8.16 ps at SS: the
``sent`` flop's QN slews 178.9 ps into four loads, then a repair buffer chain of 150
ps). The routing of the repaired nets took three detailed-routing iterations of about
11 minutes (755, then 2, then 0 violations).

Final step. Its first run kept the flow's threshold swaps off the clock tree as meant
(``eco1: clock cell macro_clock_buffer_19 kept as BUFx4_ASAP7_75t_L``), but the flow's
stage swaps for hold only while setup is met, so with -8.2 ps it made no swap at all,
and its later clock sections left this session's timing at -647.9 ps (no swap written;
the cause inside that session was not found). A setup pass now runs first, at the
stage's first timing report: in a separate session three single SLVT swaps on that
path read setup +13.0, +22.6 and +31.8 ps with the worst hold unchanged at +2.5 ps.
The pass's first version took the first path group's worst path rather than the
worst path (``find_timing_paths`` without ``-sort_by_slack``) and made no swap.

The final step with the pass (commit 99bb268 with the path sort, run from the routed
database of this run)::

    eco1: setup eco1_cell_1185 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: setup eco1_cell_1174 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco1: setup eco1_cell_1173 XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    eco: setup    slow setup WNS     10.6 ps  TNS        0.0 ps
    eco: 52 cells swapped to RVT for hold
    eco: repaired slow setup WNS     10.6 ps  TNS        0.0 ps
    eco: repaired slow hold  WNS     19.0 ps  TNS        0.0 ps
    eco: repaired fast hold  WNS      6.0 ps  TNS        0.0 ps

Every clock-cell swap of the flow's stage was refused and logged (``eco1: clock cell
... kept``), among them the two macro clock buffers of run r39. The final stage and GDS
followed (6_final.gds sha256 32ddbbd7...). ``make eco1-frozen-check`` passes against
the committed table.

Not run in this run: the four-state reset of release 1.2's sources after bf1460b
(unchanged since, 18 of 18 there), views of the change, per-layer wiring, A1 on the
changed A0 and ``make signoff`` of all three levels.
