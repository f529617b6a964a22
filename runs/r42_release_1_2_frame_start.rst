Run r42: release 1.2 with the frame start held at the port
==========================================================

Run r42 continued on run r40's build folder in the working checkout (A0 of run r40,
unchanged: no A0 stage ran). Layout steps at 8 threads.

The fault
---------

The earlier mend kept a ``tuser`` beat in the pixel port register through a core
reset unless the register reset, synchronized into ``clk_core``, was also
asserted. A core reset inside a register reset therefore still emptied the
port while the other eye waited, and the eyes stayed a camera frame apart.
``eco/frame_start_keep.patch`` is now written so that ``pix_ingress`` raises its
ready for a ``tuser`` beat only when ``row_align`` opens the frame start (both
eyes' ``tuser`` beats waiting with empty port registers, calibration valid, no
trailer pending). Nothing waits inside the block, the core reset empties the
port registers as in release 1.1, and the second ``reset_sync`` is gone.

The bench's ``+start_case`` test gained a third step: a register reset of 8
``clk_ahb`` cycles with a core reset of 2 to 10 ``clk_core`` cycles inside it
while the right eye's frame start waits, the calibration written again after
both. The ``reset_status`` run on ``dropped`` with ``+start_case`` on
``borders`` (two lanes, seed 1), built three ways:

====================================================== ======================================
RTL of ``pix_ingress``, ``row_align`` and the top       Result
====================================================== ======================================
this commit                                             BENCH PASS, all three steps
the earlier mend (port register kept unless the         steps 0 and 1 pass; step 2 fails at
register reset is asserted)                             its first record
release 1.1                                             step 0 fails at its first record
====================================================== ======================================

A1's first run of its function checks failed that step's own check that both
resets act together: the draw gave a core reset that ended before the register
reset's two-edge assertion. The check now asks for one ``clk_core`` cycle in
which both act (commit 74c7555).

Function checks (sign-off command, ``--only lock,design,bench,coverage,mutants``,
-j 6), on the copies of commit 74c7555:

- release 1.2: PASS, bench 16 of 16, coverage 99.458% of lines and 99.109% of
  branches, mutants 29 of 30 and 18 of 20; four-lane bench 4 of 4 with the
  start-reset run; four-state reset 18 of 18.
- A1: PASS, bench 16 of 16, coverage 99.459% of lines and 99.109% of branches,
  mutants 29 of 30 and 18 of 20.

Survivors on release 1.2: 4 (``row_write`` stuck at 1 in ``census_7x7``), 94
(the engine's lost core reset of ``result_pending``) and 103 (a bit of the
calibration crossing's settle count inverted).

The CRC's hierarchy
-------------------

Run r41's A1 equivalence check left the 31 CRC candidate registers undecided.
A1's own synthesis had built the 32 parity trees differently from the
change's, whose trees the layout carries. ``result_crc`` now keeps its own
hierarchy in synthesis. The release 1.2 and A1 syntheses of this run give the
same ``result_crc`` module, line for line apart from the source paths in its
attributes.

The change
----------

The ECO netlist step now copies a changed clock gate enable like a register's
next state. The first try reconnected only ``u_row_align.u_control_gate.u_icg``,
and the sign-off's equiv check on that netlist failed on ``cut`` and the eight
``framing_errors`` bits, which hang on the gate's two placement clones; the gate
and its clones now take the new enable together. The placement step failed on
``u_pix_ingress_l.control_clk``, whose only leaf drives port registers; a new
flop may now join such a leaf, bounded by the port registers' 3 ps check.

The first route wrote registers of ``result_crc`` as ``u_result_crc/...`` with
escaped brackets, for which the parasitics reader found no instance (STA-1648),
and read setup -37.7 ps and hold -46.8 ps at the slow corner in its first
repair round; it was stopped. New registers now take ``.`` for the hierarchy's
``/`` (commit e7fac84).

Netlist step: 3,059 cells added (232 registers, 130 port taps), 446 removed, 49
registers and 3 clock gate enables (and 2 clones) take new logic. Its first
check: equiv PASS (6 of 6), rtl OPEN by its pending row, 583 registers and 509
macro inputs. Placement: 0 start cells moved, port registers' mean 373.77 ->
373.79 ps (clk_core), largest shift 2.95 ps on ``u_pix_ingress_l.ready_register``.

Routing (``flow/eco1_route.tcl``, 5,150 s): the placed detailed routing and the
repaired one left 0 violations. The extracted timing after the repair read
setup -56.8 ps at SS, hold +15.0 ps at SS, +5.4 ps at FF. The worst setup path
ran into the enable of ``row_align``'s control gate and its clones::

    u_triangulate.state[4]$_DFF_P_/QN  (slew 284 ps, 6 loads)   614.2 ps
    eco1_cell_2692 OR3x1_L                                      660.5
    wire13224, wire13223, wire13222 HB1xp67 (wire repair)       976.1
    eco1_cell_2693 AND2x2_L, eco1_cell_2695 AND4x1_L,
    eco1_cell_2696 INVx1_L, eco1_cell_2697 OR3x1_L             1218.6
    u_row_align.u_control_gate.u_icg_clone_1/ENA                1221.8  required 1165.1

On A0 the same gate enable met setup by +101.7 ps (its worst path from
``u_candidate_queue.cand_row[4]``). The copied cone takes an A0 register's QN
far from the gate, across about 300 ps of wire through three x0.67 repeaters.

Final step (``flow/eco1_final.tcl``, 26 minutes): its setup pass swapped the
last four cells of that cone and one repeater to SLVT, and the enable path then
read +39.7 ps; the worst setup path of the block read +34.2 ps at SS, at
``u_result_egress.frame_count[31]``. 53 RVT swaps for hold followed; the
flow's extraction then read setup +34.0 ps at SS and hold +18.4 ps at SS and
+7.3 ps at FF. 6_final.odb sha256 742385f57e67..., 6_final.gds sha256
154c3d262636.... ``make eco1-frozen`` wrote the table of the new lists (455
removed, 232 new registers, 16 added clock cells; commit a66280f), and
``make eco1-frozen-check`` then passed.

CI (``.ci/run`` in a clean clone of commit 74c7555, empty HOME, wiped
environment, ``CI_THREADS=4 FUNCTION_JOBS=3``, beside this run's routing):
passed in 121.5 minutes.

The change's own checks, run one by one as the recipe runs them on
``build/eco1/flow/results/6_final.odb``: check_floorplan (``--finished``) 22 of
22; check_layout 9 passed, 4 open by their pending rows (clk_core skew 132.9
ps, clk_ahb skew 95.9 ps, macro lead -29.5 to 26.9 ps at FF, 2,049 hold
buffers) and 1 failed: spare clocks, ``spare_5_5`` is on ``clk_ahb`` and its
nearest register is now on ``clk_core`` (it passed on run r41's change); the
four-state reset 18 of 18; scan shift 10 of 10.

The sign-off command on the change (``-j 6 --record``) started at 21:50 UTC;
at landing it had passed lock, size, structure, placement, design, crossings,
grid, equiv, frozen, coverage, bench, lvs, parasitics, electrical, corners,
slack, macros, exceptions, constrained, clocks, sdc and power, and the rest
was still running. ``make a1-layout`` on the change failed its route check at
attempts 1 and 2 (end-of-line keep-out markers on M3 at ``a1_drops_seen``
beside ``spare_regs_1`` cells, then one marker) and passed it at the third.
``signoff run signoff/stereo_tracker_a1.toml --only equiv`` on that A1
database (6_final.odb, written before the GDS and timing steps ended): PASS, 6
of 6 items in 87 s; run r41's A1 had left the 31 CRC candidate registers
undecided. The A1 timing step and the rest of A1's sign-off had not ended at
landing.
