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

(results follow when the stage has run)
