A1 stepping sources
===================

A1 is the metal stepping of A0. The larger disparity wins on an equal cost,
and ``STATUS.QUEUE_OVERFLOW`` records dropped candidates. A1 is made on the
changed A0 of release 1.2, so the A0 sources stay as they are, and the A1
sources are the A0 files with release 1.2's patches and then the three below
applied in order.

====================== ==========================================================
Patch                  Contents
====================== ==========================================================
queue_overflow.patch   ``ahb_regs`` sets the overflow bit from the snapshots and
                       takes the first snapshot after a core reset, which
                       carries the restart mark, only as the reference, the
                       interface specification and specification describe it,
                       and the testbench checks it in every run, in the
                       ``overflow`` pass and across the core resets of the
                       ``reset_status`` test that follows it
tie_break.patch        every ``tie_carry`` of the disparity engine is 0, the model
                       and case generator take the larger disparity by default, and
                       the ``ties`` case gains a second band with plateaus that end at
                       both search edges
tie_cases.patch        the cases that the patched generator writes, the frame
                       CRCs of ``ties`` included, made by ``make a1-cases``
====================== ==========================================================

``make a1-sources`` writes the patched copy to ``build/a1/src`` and fails when
a patch, release 1.2's included, does not apply exactly. ``make a1-synth``
synthesizes that copy into ``build/a1/flow``.
``signoff/stereo_tracker_a1.toml`` signs off A1 from the copy, with
``designs/stereo_tracker_a1.json`` naming its sources and its testbench runs.
These are release 1.2's runs, except that the ``reset_status`` run on the
``dropped`` case starts with the ``overflow`` pass, which repeats the density
pass's checks, in place of the density pass, because the sign-off takes at
most 12 runs.

A patch is written again with ``git diff`` between the copy with the patches
before it and that copy once edited, and ``tie_cases.patch`` with ``make
a1-cases``, which compares the cases with release 1.2's, after any change to
the generator or to release 1.2's cases.

Built with release 1.2's ``ahb_regs.sv`` and ``disparity_engine.sv`` in place
of the patched files, the ``reset_status`` run fails at the first ``STATUS``
read after a drop in its ``overflow`` pass, and the ``ties`` case at its first
record. Without the restart mark in the overflow rule of ``ahb_regs`` the
``reset_status`` run fails in its ``overflow`` pass at the ``STATUS`` read
that follows the first snapshot after an idle core reset of one cycle.

Release 1.2 sources
-------------------

Release 1.2 adds a CRC of each frame's result records as a change of the
finished A0 (``stereo_tracker-eco1``). Its patches apply first, in this
order, and A1's apply on top of them.

======================= =========================================================
Patch                   Contents
======================= =========================================================
frame_crc.patch         ``result_crc`` (the CRC as 32 parity trees, folding the
                        port's record into a candidate every cycle and taking it
                        a cycle later on the egress's registered take, in a
                        module that keeps its own hierarchy in synthesis), the
                        status crossing widened to 258 bits with the CRC, its
                        frame number, a valid bit and the restart mark,
                        ``FRAME_CRC`` and ``CRC_FRAME`` in ``ahb_regs``,
                        ``STATUS.FRAMING_ERROR`` taking a marked snapshot
                        without comparing, the model's CRC and self-checks, and
                        the specification and interface specification
frame_crc_cases.patch   ``crc.hex`` of every case, made by ``make eco1-cases``
frame_crc_bench.patch   the bench's CRC checks after every trailer and reset, and
                        the tests ``crc_holds``, ``crc_resets``, ``reset_status``
                        and ``frame_wrap``
frame_start_keep.patch  ``pix_ingress`` accepts a beat with ``tuser`` only when
                        ``row_align`` opens the frame start (both eyes' frame
                        starts waiting, port registers empty, calibration valid,
                        no trailer pending), so a waiting frame start stays at
                        the port and no reset loses it; inside a frame a
                        waiting ``tuser`` beat abandons the frame; the
                        specification and interface specification describe
                        it, the ``reset_core`` test no longer rewinds the right
                        eye after its reset at a frame start, and the
                        ``+start_case`` test (on ``borders`` in the
                        ``reset_status`` run) resets the core while a frame
                        start waits, after a late eye and after an abandon, and
                        resets both domains while it waits after a late eye
ahb_power_up.patch      ``ahb_regs`` answers a transfer addressed during the
                        register reset with ERROR at once instead of holding it,
                        so its response flops leave any power-up state within
                        two ``clk_ahb`` edges, the interface specification,
                        specification and design review, the bench's register
                        reset sweep with that response, and the four-state
                        reset simulation with ``ahb_hready`` taken from
                        ``ahb_hreadyout`` and the AHB outputs checked through
                        the power-up reset
======================= =========================================================

Built without the RTL of ``frame_start_keep.patch``, the ``reset_status`` run
fails at the first record after the core reset that meets the right eye's
waiting frame start. Built with the RTL of an earlier form of the patch, in
which ``pix_ingress`` accepted the beat and kept it through a core reset unless
the register reset, synchronized into ``clk_core``, was also asserted, the run
passes those two steps and fails at the first record after the register reset
and core reset that meet the right eye's waiting frame start.
Built without the RTL of ``ahb_power_up.patch``, the four-state reset fails on
``ahb_hreadyout`` and ``ahb_hresp`` through the power-up reset.

``make eco1-sources`` writes the patched copy to ``build/eco1/src``,
``make eco1-synth`` synthesizes it into ``build/eco1/synth`` with A0's
script, and ``designs/stereo_tracker_eco1.json`` with
``signoff/stereo_tracker_eco1.toml`` signs it off. The change itself is the
stage of ``flow/eco1_stage.py`` (``make eco1-layout``): ``flow/eco1_netlist.py``
copies the fan-in cones of the registers whose next state changed, of the
new ones and of the clock gates whose enable changed (with the gates' placement
clones) from the changed netlist into the finished A0 database and removes
the start gates left without loads (a new register of ``result_crc``, which
keeps its hierarchy, is named with ``.`` in place of the hierarchy's ``/``, as
the flat registers are), the sign-off's equivalence and RTL
checks run on that first patched netlist, and ``flow/eco1_place.py`` and
``flow/eco1_route.tcl`` place, clock, stitch and route the new cells with
every start cell held.

A1 layout
---------

``make a1-layout`` makes the same two changes on the changed A0 database of
release 1.2 (``A0_ODB``, by default ``build/eco1/flow/results/6_final.odb``)
with spare cells only, and writes ``build/a1/flow/results/6_final.*`` through the flow's final
stage. ``flow/a1_eco.py`` moves each ``tie_carry`` load to the nearest spare
tie-low net, maps the overflow logic onto spare gates and ``clk_ahb`` spare
flops, and prints the spare cells of each change. It fails when a change uses
more than 30 spare gates, when a net of the register file is not found, and
when a simulation of the mapped gates differs from the patched register
equations. It also fails, after printing the mapping, when a cell of the
database is not placed. A trial on release 1.2's patched netlist before
placement therefore shows the mapping alone, with ``--clock-odb`` naming A0
for the clock arrivals of the hold rule, because the new registers of that
netlist hang on their clock's root net. The spare groups are those of the grid (``spare_<column>_<row>``)
and those added beside the register file (``spare_regs_<n>``) and beside the
``tie_carry`` loads (``spare_carry_<n>``). The register file's nets are found
by their flop names and, for the read enable, the ``STATUS`` address and the
write data, by simulating the read-data cones, because synthesis does not keep
those names. On the changed A0 the read-data cones and the ``STATUS`` cone are
release 1.2's copies (``eco1_cell_*``), and the nets are found there.

A spare gate is reached on the pads of the A0 VIA12s that tie its inputs low,
which stay, and on a new VIA12 on its output, so it is left out when that via
does not fit clear of the M2 around it. A spare flop is reached at D alone,
because its QN net keeps its scan wiring and gains a branch, so it is left out
when other wiring covers D on M2. A0 wiring over the other pins is no obstacle.

The router must also be able to leave every such pad, and the flop's D, on M2.
A cell is therefore used only when each of them has a way out along its own
track, within 0.5 um and clear end to end of the wiring of other nets, of the
M2 of the cells around (obstructions included) and of every other tie-low pad
of the group, to an M3 track that is free for 0.1 um above or below the
VIA23. The tie-low pads count whichever net they end on, because the pads of
one cell's inputs often share a track and end on different nets. On run r23
the A input pad of ``spare_4_5_nor2x1_b`` lay on one track between a tie-low
pad and the pad of its own B input, with every M3 track above it taken, and
the router shorted its net across the tie-low pad to reach M3. Once the
spares are placed, every pad and M2 pin on a spare is checked again against
the nets as routed, and the script fails when one has no way out.

The overflow logic is first mapped onto the free spares nearest the register
file, and that netlist is then placed on the free spares. Every driver is given
a reach of 75 um of wire for each unit of drive strength (x1 is one), about
three quarters of the length at which an x1 output missed the slew limit at the
slow corner in the trial on run r20. A new net counts by its half-perimeter
wire length (HPWL). A new load on an A0 net counts by its distance to the
nearest pin of that net or of a copy of the same signal through buffers, and
that copy's A0 wire counts against its own driver's reach. Each um beyond a
driver's reach costs ten times as much as one within it, because the slew
misses come from the few nets whose drivers are out of reach. The flops start
on the spares nearest the register file and each gate in netlist order takes
the spare that adds least. Annealing with single moves and swaps of equal
cells, then a descent while they lower the cost, run from this start and from
the first mapping, and the cheapest result is kept. A group of cells placed far
off is not brought back by single moves alone, hence the annealing. A spare
flop's scan load moves with it.

A spare flop whose D is one gate from a register misses hold at the fast
corner when its clock comes much later than that register's. The script
therefore measures the early clock arrival of every register at the fast
corner on the A0 database with its SPEF (``6_final.spef`` beside it), as
``check_layout`` does, and each ps by which a capture clock comes more than
30 ps after its launch clock costs as much as 50 um of wire. On run r20 two
copy flops on ``spare_regs_0``, clocked 50 ps after the status snapshot,
missed hold by 5.2 and 2.2 ps, and copy flops at 29 ps met it by 13 ps.

The mapping is then made again on a fresh copy of the database with the placed
spares, so the simulation and the rules below apply to the cells that are
used. Each new load on an A0 net then joins the copy of that signal, through
buffers, whose pins lie nearest, so that a weak A0 driver such as a register's
QN takes no long branch. Port nets are never tapped, because a new load there
would meet the port with no buffer between. The script prints every new net and
every A0 net that the change taps with its HPWL and a rough load (0.2 fF/um of
HPWL and the input pins), the total and the longest net.

The overflow logic takes 22 spare gates and 6 spare flops on release 1.2's
patched netlist before placement.

============================== ======= ===== ===========================================
Part                           Gates   Flops Mapping
============================== ======= ===== ===========================================
copy of the drop count          10       5   five NOR2 for valid and count, five XNOR2
change of the count             5        0   NOR2 and NAND2 tree, gated by
                                             ``snapshot_seen``
sticky bit                      3        1   set unless the snapshot carries the
                                             restart mark (its flop's QN taken as it
                                             is), clear by writing one, reset
read of ``STATUS`` bit 1        4        0   read enable, address bits 1 and 0 and
                                             upper address bits from the changed A0,
                                             two NOR2 with the bit's next value, and
                                             an AOI21 and inverter onto the read data
============================== ======= ===== ===========================================

The read takes the read enable from the changed A0, and the ``STATUS`` address
from its whole decode where one net carries it. Otherwise it takes address
bits 1 and 0 with the largest product of upper address bits that the changed
A0 decodes with them, and the other upper address bits from the largest
products that cover them. Two to four such terms are mapped, at three to five
gates.

``flow/a1_route.py`` routes the changed nets in a scratch session read from
the DEF, in which every other net is special wiring, and adds their wires to
the changed database. Wiring and cells more than 15 um from the routed pins,
and then more than 3 um from their global routes, are left out of the session.
Cells and the M1, V1 and M2 shapes of other nets are kept only beside the
global routes on M2 and M3, which holds the detailed router near 8.4 GB at
four threads. The detailed router leaves its guides where that is cheaper, for
example onto M2 under a net guided on M4 alone, where the cells were left out.
Every layer from M2 to M7 is therefore blocked outside its own part of the
area before detailed routing, and a global route counts only inside the 15 um
area, where the other nets are held. The script still fails if a new wire
leaves the area that the router saw on its layer.

The area of an A0 net that only gains loads takes in the point of its wiring
nearest to the new loads, and that wiring becomes a pin only inside the area.
A long wire of such a net otherwise reaches out of the area, and the router
joined its far end across nets that were not held (three shorts in the trial
on run r20).

The layout below V1 must not change, and two rules keep M1 as A0 drew it. An
A0 net that only gains loads keeps its wiring, which becomes a pin of the net
on M2 and above in the scratch session, so that the router adds a branch to
it. A net that loses a pin, and every new net, is routed whole. Every pin that
the router must reach on M1 gets its VIA12 before routing, and the router
lands on the via's M2 pad and adds no VIA12 of its own. A pin keeps the VIA12s
that A0 put on it, on whichever net it now belongs to, because a via on the
end of a pin reaches 11 nm past it on M1. A spare pin without one gets a new
VIA12 at the pin's centre line, on the M2 track that lies inside the pin and
farthest from other wiring, so its M1 part stays inside the pin. Its M2 pad
keeps 18 nm from M2 beside it and 31 nm end to end on its track, the A0 vias
kept on the neighbouring pins and the M2 obstructions of the cells included,
and a shape whose corner lies within 13 nm of the track counts as end to end,
as the end-of-line keep-out of M2 requires. On run r23 a pad 29 nm from the
end of an M2 obstruction of a spare flop failed that keep-out. A pin without one that reaches M2, as
the flops' D and the XNOR2's B do, is met there, and V1 is blocked over its M1
part in the scratch session, because the router would otherwise take a VIA12
on the M1 part as readily. A tie-high output that the tie-break change leaves
without loads keeps its via alone, with its M2 pad widened to the minimum
area.

After routing, every via down to M1 in the new wiring is compared with the M1
shapes of the pins under it. One whose M1 part lies inside a pin of its own
net is kept and added to the list of new VIA12s, and any other fails the
route. On the two-lane database the router adds none.
