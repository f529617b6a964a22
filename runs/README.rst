Runs
====

One row per run that decided something. Slack is at the slow corner in the
functional mode; before the clock tree it uses ideal clocks and placement
parasitics, after it propagated clocks. Runs r06, r08 and r13 are trials of a
clock tree on a copy of a placed database. Run r09 is the first whole pass
from a clean checkout; its detailed routing was stopped at 80% of its first
pass, and its DRC figure is the router's count there. Slack at global routing
is without repair, except in r11, which repairs there within a bound of
passes. The r11 figures are the sign-off command's after the post-route ECO;
its hold figure is the worst of the two paths from scan inputs that remain.

=== ======= ==================== ======== ========= ======== ======== ====== ========== =============================================================
Run Commit  Stage reached        WNS      TNS       Hold     Overflow DRC    Area (um2) Decided
=== ======= ==================== ======== ========= ======== ======== ====== ========== =============================================================
r01 c2807d3 synthesis                                                        37,825     ``LANES`` stays 4
r02 c2807d3 placement            -324 ps  -9,300 ps                          40,057     port counters off the input path
r03 a83b6b3 placement            +18 ps   0                                  40,173     spares to 2%, supply of repair buffers
r04 3bbc447 placement            +6.7 ps  0                                  40,201     CI green
r06 3bbc447 clock tree (trial)   +1.2 ps  0         -98 ps                   41,068     stock tree unusable: 206 ps skew, 12,737 hold buffers
r07 66ba543 placement            +23.8 ps 0                                  40,149     the second review's fixes cost about 100 cells
r08 bc184ec global route (trial) +0.05 ps           -136 ps  0               40,874     own tree: 3,304 hold buffers; queue clock gates crowd routing
r09 80c0d80 detailed route (80%) -74.4 ps -721 ps   -40 ps   0        16,745 40,858     first whole pass; no repair at global route
r10 c4db21d global route         -25.5 ps -401 ps   -6.6 ps  0               40,469     queue behind 8 group gates, clock nets on M4 to M7
r11 296bc55 sign-off             +29.1 ps 0         -13.3 ps  0        0      41,159     density 0.45 routes clean; post-route ECO by Vt swaps
r12 80d6d81 global placement                                                 40,264     outline from r11's growth, keep-out on the die, CI stops here
r13 c980921 placement            +28.2 ps 0                                  40,495     grid from the macro placement: placed drop 1.40%, 1.24%
r14 9292080 global route (trial) +5.0 ps  0         +8.2 ps  0               38,689     leaf slew and port register passes after the tree
r15 4cdc9c6 final (ECO read)     -0.3 ps            -4.5 ps  0        0      38,779     two lanes; outline 88,000 um2, 46.09% routed; no sign-off run
r16 0f56a21 sign-off             +38.4 ps 0         +0.0 ps  0        0      38,800     two lanes, tree passes of r14: hold, ports, drop met; clock slew open
r17 (none)  clock tree (trial)                                                          four-lane tree trials: bigger buffers and post-balancing do not cut insertion
r18 (none)  ECO (stopped)        +29.1 ps           +5.1 ps                             ECO round with added cells: detailed route past 31 GB at 15%, not taken
r19 a12f81b final (3 checks)     +18.8 ps 0         -8.5 ps  0        0      38,732     leaf span pass: clock slew 1 pin; late feature-table clocks, corner chain ends
r20 1aeaf6e sign-off             +21.9 ps 0         +0.2 ps  0        0      38,733     chain ends off spares, ECO clock swaps: 27 checks pass; one clock pin at 122 ps
r21 dd6a994 sign-off             +18.0 ps 0         +0.3 ps  0        0      38,732     own clock buffers for far port registers, ECO walks up the clock: clocks pass; one 90-load net at 335 ps
r23 5af6c63 sign-off             +18.2 ps 0         +0.8 ps  0        0      38,740     clean rebuild with the fanout split: electrical passes, 28 checks; sent 0.25 ps over its port budget
r24 c1144e0 sign-off             +17.7 ps 0         +0.8 ps  0        0      38,740     ECO swaps sent's own clock buffer: SIGNOFF PASS for A0, 29 checks
r25 8673955 sign-off             +18.4 ps 0         +0.2 ps  0        0      38,740     make signoff from a clean clone: A0 passes (30 checks); A1 ECO trapped a pad
r26 1f520b2 A1 sign-off (part)                                                          A0 wires held as obstructions: routing passes; an open on a patch
r27 c9c3a18 A1 sign-off          +17.7 ps 0         +0.8 ps  0        0                 kept nets joined off patches: SIGNOFF PASS for A1 with release bars
r28 d90f81e final (ECO read)     +26.8 ps 0         +0.4 ps  0        0      38,740     release 1.0 rebuilt and its tree traced: gate depth sets insertion, skew lies below the gates
r29 c49d31d global route (trial) +1.08 ps 0         -6.7 ps  0               38,697     synthesis to global routing repeat byte for byte; hooks take port registers in name order
r30 1352301 global route (trial) +6.63 ps 0         +4.65 ps 0               38,489     tree by structure, T1 to T3: gate clones pass equiv; T3 1,850 hold buffers
r31 1a7c5b8 sign-off (part)      +11.8 ps 0         +1.6 ps  0        0      38,514     T4 routed: insertion 299 to 436 ps, skew 137 ps, 2,037 hold buffers, 127.79 mW
r32 f0cc9a2 sign-off (part)      +13.7 ps 0         +3.6 ps  0        0      38,514     flow at f0cc9a2: 8 of 8 partial checks pass; skew 137 ps, 2,043 hold buffers
r33 c9dce16 A1 route (trial)                                                            A1 pad spacing and retries; ECO port mean of all registers
r34 54576b8 sign-off (release)   +34.9 ps 0         -0.6 ps  0        0      38,514     release attempt: equiv fails on a scan restitch; A1 route clean
r35 6499356 sign-off             +22.6 ps 0         +0.3 ps  0        0      38,624     mends of r34: 28 checks pass; one scan hop at 382 ps of slew; A1 tie net marker
r36 c5d04eb sign-off (release)   +20.0 ps 0         +4.0 ps  0        0      38,647     release 1.1: SIGNOFF PASS for A0 (30) and A1 (31) with release bars
r37 044e839 ECO netlist (trial)                                                          release 1.2 cones copied into r36's A0: 33 changed, 182 new registers; equiv passes, rtl fails on the synthesis too
r38 8dbbfcf ECO route (trial)    -200.1 ps -8,535 ps -44.1 ps 0       0                 change routed clean; res_tready into the CRC enables misses setup, CRC moved behind the registered take
r39 dcbce82 sign-off (part)      +31.4 ps 0         +3.5 ps  0       0      stage of the change finished; sign-off 27 pass, frozen fails on 2 clock buffer swaps, record missing
r40 2c1220b ECO route (stage)    -8.2 ps  -8.2 ps   +2.5 ps  0        0                 A0 rebuilt: SIGNOFF PASS as r36; reset mends routed clean, one CRC input misses: setup pass first
r41 ac5ef5d sign-off (change)    +16.1 ps 0         +3.7 ps  0        0      38,601     change: SIGNOFF OPEN (28 pass, rtl tool row); setup pass aimed at +15 ps; A1 laid out (2 attempts), not signed off
r42 a66280f final (change)       +34.0 ps 0         +7.3 ps  0        0                 frame start held at the port; change made again, enable cone fixed by the setup pass; sign-off not ended at landing
r43 d1299b1 sign-off (change+A1) +34.0 ps 0         +3.7 ps  0        0                 change SIGNOFF OPEN (28 pass, rtl tool row); A1 SIGNOFF FAIL on rtl alone (29 pass), then OPEN with its tool row; A1 own checks pass
r44 f101ca8 final (change, part) +36.9 ps 0         +3.9 ps  0        0                 new registers kept off the other clock's spare groups: spare clocks pass; lockstep own check passes; A1 not laid out
=== ======= ==================== ======== ========= ======== ======== ====== ========== =============================================================

r05 is the record of the project's own checks on damaged inp uts.

Area is the design area with the macros (27,387 um2 of it), as the flow
reports it.

runs/signoff.csv holds the sign-off command's figures of run r35 for
``stereo_tracker`` and of run r43 for ``stereo_tracker-eco1`` and ``stereo_tracker-a1``
(release 1.2's change and A1 on it), written by its ``--record`` option, and runs/ir_vdd.png and runs/ir_vss.png are r36's
static drop maps (``make ir-map``). runs/routed.png is the flow's final
routing picture of run r36 (release 1.1) scaled to 900 pixels with
ImageMagick, runs/placed.png is r36's placement drawn by the script of
``make image``, and runs/r36_tree_level.png one level of r36's routed clock
tree drawn by the script of ``make tree-image``.

Runs r26 and r27 are A1 layouts on run r24's A0 database; their slack
columns are the A1 sign-off's. Run r25's figures are its A0 sign-off's.
Run r28's slack columns are the post-route ECO's own timing, since the
sign-off command was not run on it.

Run r38's slack columns are the routing step's own extracted timing of the
first RTL's change before any repair; the placement and routing scripts of
that trial were those of ``flow/`` at a later commit, and r38 ran them on the
netlist of run r37.

Run r39's slack columns are the sign-off command's on the finished change (run without
``--release``); its routing step's repair phase was resumed by hand on the routed
database of the stage run of 96a6a55 after the move list was mended in d5f43d7, and
the frozen table is that of dcbce82.

Run r40's slack columns are the routing step's own extracted timing after repair, on
A0 rebuilt from commit 0628509's flow; its final step read setup +10.6 ps, and the
sign-off of the change did not run to an end in it.

Run r42's slack columns are the change's final step in the flow's extraction
(setup at SS, hold at FF), with the flow of commit e7fac84.

Run r43's slack columns are the sign-off command's on run r42's change (A1 read
+33.7 ps and +3.83 ps); no layout stage ran in r43.

Run r44's slack columns are the sign-off command's slack check (``--only
frozen,routing,slack,clocks``) on the change laid out again with the placement step
of f101ca8, on A0 rebuilt from an empty build folder.

Run r41's slack columns are the sign-off command's on the change (without
``--release``), on run r40's build folder with the final step of commit ac5ef5d;
its area column is the sign-off's cell and macro area.

Runs r17 and r18 used trial scripts that were not taken into the project, so
they name no commit. Run r22 was lost with its machine during detailed routing and has no
row; run r23 rebuilt the same flow from an empty build folder.
