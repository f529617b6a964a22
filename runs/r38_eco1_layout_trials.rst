Run r38: layout trials of the release 1.2 change on release 1.1's A0
====================================================================

The placement and routing steps of the change (``flow/eco1_place.py``,
``flow/eco1_route.tcl``) were first run on a made-up change of the same size
and then on the real one, the netlist of run r37 on run r36's database, at 4
threads (detailed routing at 6 in the last trial). These are trials of the
steps, not a build of the stage.

Placement removes the fillers alone (193,479 filler and decap cells), locks
every start cell, spreads the new cells near their loads and legalizes them.
On the first real change no start cell moved; the largest displacement of a
new cell from its start point was 20.1 um (mean 7.2 um), and local density
rose most in the 20 um bins of the register file (31.4% to 81.1%) and of the
egress (43.1% to 67.1%). Chains 0 to 6 went from within 0.05% to within 1.37%
of each other (132 new ``clk_core`` flops; 50 ``clk_ahb`` flops on chain 7).
The step added 29 leaf drivers where a leaf had no room within the margins,
and failed its own skew item: two new leaves read 33.5 and 36.7 ps from the
flops around them and ten new flops more than 30 ps from their neighbours.

Detailed routing of the 3,120 changed nets, with the wires of 1,724
untouched nets over the new cells destroyed as well, converged from 11,616
violations in its first pass to none in about 25 minutes (722,551 um of wire,
against 668,892 um in r36). Timing of the routed change, extracted, before
any repair::

    eco1_route: routed   slow setup WNS   -200.1 ps  TNS    -8535.0 ps
    eco1_route: routed   slow hold  WNS    -32.9 ps  TNS     -205.5 ps
    eco1_route: routed   fast hold  WNS    -44.1 ps  TNS     -422.9 ps

Every setup miss ended at the CRC's capture and running registers, from the
``res_tready`` input (550 ps of input delay)::

    Startpoint: res_tready (input port clocked by clk_core)
    Endpoint: u_result_crc.crc_frame[13]$_SDFFE_PN0P_
      394.1  clock network delay (propagated)    launch, the port registers' mean
      944.1  input external delay
     1021.8  input254/Y (BUFx2)                   7 loads
     1160.7  eco1_cell_11/Y (AND3x1)              220.7 ps slew
     1469.8  data arrival time
     1318.7  capture clock at the new flop        75 ps before the mean
     -200.1  slack (VIOLATED)

The RTL of the first version enabled the 81 CRC flops with the take itself
(``res_tvalid & res_tready``), so they were registers of the result port with
most of the port's budget spent before them. The RTL was changed: the CRC
folds the record on the port into a candidate in every cycle, and the
egress's registered take (``sent``, which release 1.1 already keeps a cycle
after the port so that ``res_tready`` drives only flops) selects a cycle later
whether the candidate becomes the running CRC. ``res_tready`` reaches no CRC
register, and no new flop is a port register. That costs 48 flops more
(candidate 32, the trailer's frame field 16): 230 new registers, 2,560 cells
added, 385 removed (netlist step again, r37's method), equiv passing on the
first patched netlist. The bench, coverage and mutants of the patched copy
pass with the new RTL.

The first routed trial's repair step stopped on a start net without a global
route (``RSZ-0074`` on ``net10707``). A second routed trial of the new RTL
stopped in detailed routing on a pin without an access point (``DRT-1231`` at
``u_census_ring_l.captured_4[39]``), destroyed the wires of that cell's five
nets as the step provides, and was ended by a signal in its second pass.

The stage itself was then run on the new RTL from commit 4895338
(``make eco1-layout NUM_CORES=6``): the netlist step (37 s), the first check
(``PASS equiv`` in 28 s, ``OPEN rtl`` in 173 s through its pending row) and
the placement step (174 s), which failed its own skew items and so stopped
the stage. Its report:

=============================================== ==========================
Figure                                          Value
=============================================== ==========================
new cells, new registers                        2,560; 230 (180 clk_core,
                                                50 clk_ahb)
start cells moved                               0
largest and mean displacement of new cells      19.34 um, 6.79 um
local density of the 34 bins with new cells     mean 39.6% before, 45.5% after;
                                                register file 31.4% to 79.8%,
                                                egress 43.1% to 67.9%
new registers that are port registers           0
port registers' mean arrival at SS              clk_core 373.77 ps and
                                                clk_ahb 234.58 ps, unchanged
leaf drivers added                              41
chains 0 to 6                                   within 0.05% before, 1.88% after
=============================================== ==========================

::

    FAIL eco1_clock_copy_24 on clk_core_free_18_net, the best of 7 parents: 23.2 ps of slew,
         +37.8 ps from the flops around
    FAIL 34 new flops more than 30 ps from their neighbours (u_result_crc.running[17], ...)

Nine added leaf drivers arrive 30.2 to 38.2 ps after the flops around them,
and 34 new flops lie more than 30 ps from their neighbours, at placement's
estimate. runs/r38_eco1_placed.png shows the change's cells (red, leaf drivers
magenta) over release 1.1's block (``make eco1-image``): the register file's
read logic and status bits north-west of the left rings, the crossing's bits
along the rings, and the CRC beside the egress in the east. The routing script of that commit, run by hand on the stage's placement,
met the same pin without access point, routed a second full pass and left 311
violations; its extracted timing before repair read setup -60.6 ps at SS and
hold -48.0 ps at FF, and its repair added 142 cells. That run was stopped at
landing during the repair's routing. The later routing script (commit after
this record's) extracts in a session of its own, reroutes untouched wiring
over the new cells, and leaves the threshold swaps to the flow's own ECO stage;
on the made-up change it ended with 5 router violations after repair (2 M2
shorts, 3 M4 end-of-line keep-outs against untouched nets), hold +9.9 ps at
FF and setup +20.4 ps at SS after that stage. It has not run on the real
change. No repaired, filled or final database of the real change exists, and
the sign-off command has not been run on one.
