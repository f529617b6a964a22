Run r39: the release 1.2 change's placement and routing steps mended, and the stage
====================================================================================

All runs on run r36's finished A0 (release 1.1) with the netlist of run r37's method
(2,560 cells added, 230 new registers, 385 gates removed), at 8 threads unless a line
says otherwise.

Sign-off's rtl check tried again
--------------------------------

``signoff run signoff/stereo_tracker_eco1.toml --only rtl -D
eco1_odb=build/eco1/flow/eco/eco1_netlist.odb`` with signoff 1.6d: OPEN through its
pending row, 4 of 6 items, the same 400 registers and 510 macro inputs as in run r37
(46 RTL registers without a partner). The row stays, with 'tool:'.

Placement step (flow/eco1_place.py)
-----------------------------------

Run r38's step put each added leaf driver at its group of new flops, on the parent
whose driver lay nearest. A probe of that placement at the slow corner (placement
parasitics, no derates) showed why its copies came late: on ``clk_core_free_18_net``
six BUFx2 copies sat 50 to 90 um from the parent's driver (BUFx5 at 216.1, 94.2 um),
their inputs slewed 90 to 98 ps, and they arrived at their flops at 427.7 to 432.4 ps,
where the flops within 20 um arrived at about 390 ps; start flops below such parents
moved by up to 32.5 ps.

First change (trial): copies beside the parent's nearest pin, sized for their group
(BUFx4 for 12 flops), halving groups on slew. Result worse: copies on far free-running
parents slewed up to 153 ps, halving made one-flop copies, 29 flops up to +63.1 ps.

Second change: a free-running flop may hang on any net of its clock that is the port's
through buffers alone and feeds leaf drivers, beside clock gates too; a copy stands
beside the parent's pin nearest its flops, then half way, then at the flops. Result
(trial ``ptry``): 16 added leaf drivers (run r38: 41), start flops moved at most 11.82
ps (run r38: 32.46 ps; 49 over 10 ps), no start cell moved, port registers' mean
unchanged (clk_core 373.77 ps, clk_ahb 234.58 ps), chains 0 to 6 within 1.88%. The
CRC's 18 candidate flops still arrive 30 to 36.5 ps after their neighbours, since the
free-running leaves near the egress stand far apart; the step now fails only on a new
flop outside release 1.1's own range of arrivals of its clock at the same estimate
(clk_core 318.1 to 452.5 ps; new flops 341.2 to 429.6 ps; clk_ahb 204.9 to 307.1 ps,
new 208.0 to 243.4 ps) and lists the flops over the tree's 30 ps target. The plan's
target is itself missed by release 1.1 (135.2 ps of skew, signoff/pending).

Routing trial ``rtry2`` of that placement (6 threads) routed with no violation, but
its extracted timing showed the crossing's new flops on one scan-enable net (1,988.8
ps of slew at ``u_status_cdc.dst_data[228]/SE``): the netlist step gives each new
flop the enable of a start register in its cone, and placement moved only those on the
port net. Every new flop's enable now hangs on the nearest net of the ``scan_en`` tree
with at most 8 new loads (230 flops on 47 nets, trial ``ptry2``).

Routing step (flow/eco1_route.tcl)
----------------------------------

Trial ``rtry`` (run r38's placement, the routing script of commit 17176e1): the
detailed router stopped in its second iteration on a start flop's pin without access
point (DRT-1231, ``u_census_ring_l.captured_4[39]/D``), destroyed that cell's five
nets' wires and ran again, and left 311 violations for 30 iterations (114 M2
end-of-line keep-outs, 54 cut spacing, 53 shorts, 39 spacing; 107 between rerouted
nets and held untouched wires). Taken up again in a new session on the written
database, one round that destroyed the wires of the 215 nets named by the markers (63
of them untouched) and routed them alone ended at 0 violations.

Trial ``rtry3`` (placement ``ptry2``) met the same DRT-1231 pin, and the same marker
rounds in the same session as the routing left 335 violations round after round. The
router keeps its own copy of the design between runs in a session, so the step now
runs in sessions of its own (guide, detail, repair, finish), each detailed routing on
a written database.

Trial ``rtry`` continued through repair: before repair setup -57.7 ps at SS, hold
-43.7 ps at SS and -49.1 ps at FF; repair added 143 cells (100 hold buffers, 43 slew
buffers) and read setup +17.5 ps, but once routed the change read setup -51.5 ps at SS
(hold +10.0 ps SS, +2.3 ps FF). The worst path runs from the egress's ``sent`` flop,
whose record take now also feeds the CRC, to ``feature_count[30]``; the repair had
sized a start cell there, which the step sizes back to keep its footprint. Setup repair
now aims 30 ps past the bar (the new wires have no parasitics until routed) and a
second pass repairs without sizing (threshold swaps, buffers, split loads, clones).

The stage
---------

``make eco1-layout`` at commit 96a6a55 (8 threads, log of the ECO steps in the build):

- netlist step 37 s; first check ``PASS equiv`` (6 of 6 items, 29 s) and ``OPEN rtl``
  through its pending row (174 s);
- placement 212 s (figures as in trial ``ptry2`` above: 0 start cells moved, 16 added
  leaf drivers, 230 scan enables on 47 nets of the ``scan_en`` tree, chains 0 to 6
  within 1.88%, 3,293 changed nets and 1,755 untouched nets over the new cells to be
  routed again);
- routing sessions: guide; detail (DRT-1231 at ``u_census_ring_l.captured_4[39]/D``
  in the second iteration, the five nets of that cell lose their wires); detail again,
  0 violations; repair, which stopped in its second setup pass on a pin swap at a held
  net (``ODB-0372`` on ``_095141_/C``). 1,900 s in all.

The second setup pass was limited to threshold swaps, buffers and split loads (commit
d5f43d7) and the step was resumed at its repair phase on the routed database of that
run (``flow/eco1_stage.py route --resume``, a development aid that writes no key, so
a build runs every phase again). Extracted timing of the flow's own session::

    eco1_route: routed   slow setup WNS    -58.5 ps  TNS     -204.0 ps
    eco1_route: routed   slow hold  WNS    -44.9 ps  TNS     -217.5 ps
    eco1_route: routed   fast hold  WNS    -41.0 ps  TNS     -615.4 ps
    repair: 91 cells added, 7 resized to another footprint (new cells), 11 threshold
            swaps; second setup pass 14 swaps, 31.2 ps at its estimate; hold pass 79
            buffers, 5.0 ps at its estimate; 187 nets routed again, 0 violations
    eco1_route: repaired slow setup WNS     31.6 ps  TNS        0.0 ps
    eco1_route: repaired slow hold  WNS     18.3 ps  TNS        0.0 ps
    eco1_route: repaired fast setup WNS    213.3 ps  TNS        0.0 ps
    eco1_route: repaired fast hold  WNS      5.0 ps  TNS        0.0 ps
    eco1_route: 5 nets routed again for pin access (DRT-1231), 0 for violation markers

These are the flow's figures on its own extraction, not the sign-off's. The final step
(``flow/eco1_stage.py final``) then ran the flow's post-route ECO stage: 48 threshold
swaps of start cells, among them the clock gate ``u_disparity_engine.u_window_gate.u_icg``
(ICGx3 SLVT to LVT, to bring a port register nearer its clock's mean), which the frozen
clock tree may count as a change; its timing read setup +31.4 ps at SS and hold +18.3
ps at SS and +5.8 ps at FF, port registers within 46.9 ps (``clk_core``) and 61.7 ps
(``clk_ahb``) of their clocks' means. The final stage and GDS followed (6_final.odb
sha256 df449cf0...).

Sign-off of the change (not signed off)
---------------------------------------

``make eco1-frozen`` wrote the frozen table from this run's lists, then ``signoff run
signoff/stereo_tracker_eco1.toml -j 8`` (without ``--release``) on the finished change,
in 1,608 s::

    SIGNOFF FAIL stereo_tracker-eco1 (not signed off): 27 passed; failed: frozen, record;
    open: rtl; not applicable: antenna, rebuilt, levels, faults
    FAIL  frozen  5 of 7: clock_tree: macro_clock_buffer_19 and _20 BUFx4 LVT -> SLVT;
                  listed: FILLER_* matches no change
    ERROR record  runs/signoff.csv has no row for stereo_tracker-eco1
    OPEN  rtl     538 registers and 510 macro inputs (its pending row, 'tool:')
    figures: setup_slack_ns=0.031444 hold_slack_ns=0.003464 power_mw=128.27
             wire_length_um=7.2032e+05 cell_area_um2=11202 die_area_um2=87932

Passing: lock, size, placement, structure, parasitics, grid, electrical, slack,
corners, equiv, crossings, design, macros, bench, coverage, constrained, exceptions,
clocks, sdc, lvs, power, ir, routing, gatesim, mutants, drc, goals. Hold at sign-off is
+3.46 ps, just over the release's +3 ps bar, and power 128.27 mW against 128.4 mW.

The two clock buffer swaps come from the flow's post-route ECO stage (they are LVT in
the repaired database before it), which speeds macro clocks for hold at macro inputs:
the final step must either keep that stage off the clock tree or list its swaps with
their reason in the frozen table. The filler pattern was taken out of the table's
generator (commit dcbce82). The own checks (check_floorplan, check_layout before and
after, four-state reset, scan shift), per-layer wiring from the two GDS, views, A1 on
the changed A0 and ``make signoff`` of all three levels have not run.
