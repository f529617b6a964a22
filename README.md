# stereo_tracker

`stereo_tracker` is the stereo feature triangulation tracker of a visual-inertial
headset SoC: a flat ASAP7 block that takes two rectified 8-bit camera streams on
AXI4-Stream, finds FAST-style corners in the left image, matches each against the
right image by 5x5 census Hamming cost over 128 disparities with a right-to-left
consistency check, triangulates it to a 16-bit fixed-point 3D point, and tracks the
best feature of each grid cell from frame to frame. Results leave as 128-bit
AXI4-Stream records; an AHB-Lite slave carries calibration and status. It is built
at two disparity lanes (the top's `LANES` parameter, four also simulated) with 23
fakeram macros, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Run r11 below
was the four-lane build.

![routed layout](runs/routed.png)

The picture is the routed two-lane block of release 1.1 (run r36), as the
flow's final report draws it (scaled to 900 pixels with ImageMagick):
macros pale green, cells and their wiring between them, M4 to M7 wires in
blue and red. runs/placed.png shows r36's placement, drawn by the script of
`make image`, and runs/r36_tree_level.png one level of its routed clock tree,
drawn by the script of `make tree-image`: the 16 taps two levels below
`clk_core`'s centre buffer (magenta) with lines to their loads (green).

**Status.** Release 1.1 (git tag 1.1, commit c5d04eb, run r36)
is the signed-off release: one uninterrupted `make signoff SIGNOFF_ARGS=--release`
from a clean clone with an empty build folder ended in SIGNOFF PASS
stereo_tracker (30 checks) and SIGNOFF PASS stereo_tracker-a1 (31 checks), with
check_floorplan, the four-state reset and the scan shift passing on its database.
Release 1.2 is made and checked level by level but not signed off and not tagged.
Its sources changed after run r41 (the frame start held at the pixel port), so
its change was made again in run r42 (runs/r42_release_1_2_frame_start.rst,
flow of commit e7fac84, frozen table of a66280f); the function checks and CI
figures below come from commit 74c7555. Release 1.0 (git tag 1.0) stands on
the databases of runs r24 and r27. Other figures in this README come from run r36
unless a row or sentence names another run. The plan's clock-tree targets stay
missed at every level (check_layout, signoff/pending).

**Release 1.2.** It adds a CRC-32 of each frame's result records, readable at
0x060 (`FRAME_CRC`) and 0x064 (`CRC_FRAME`), and a mark on the first status
snapshot after a core reset, which `STATUS.FRAMING_ERROR` and A1's overflow bit
use (integration notes, section Release 1.2). It also mends two reset faults
that release 1.1's A0 keeps: a core reset lost a frame-start beat that waited in
a pixel port register, so the eyes could stay a camera frame apart after it
(`eco/frame_start_keep.patch`: a beat with `tuser` is not accepted until both
eyes' frame starts can be taken in one cycle, so it waits at the port where no
reset of either domain loses it, and the core reset empties the port registers
as before), and the register
port could power up with `ahb_hreadyout` low through the reset on a
single-slave layer (`eco/ahb_power_up.patch`: a transfer addressed during the
register reset gets the two-cycle ERROR at once). Release 1.1's RTL, bench,
cases and flow are unchanged, and make still builds `stereo_tracker` from them.
Release 1.2's specification, model, RTL, cases and bench are the patches
`eco/frame_crc.patch`, `eco/frame_crc_cases.patch`, `eco/frame_crc_bench.patch`,
`eco/frame_start_keep.patch` and `eco/ahb_power_up.patch`, which `make
eco1-sources` applies to a copy; A1's patches apply on top of them. The change is
made as an engineering change of the finished A0 (`stereo_tracker-eco1`, `make
eco1-layout`), and A1 is made on the changed A0, which is the database that
tapes out.

| Level (run r42 unless named) | Sign-off command | Own checks |
|---|---|---|
| `stereo_tracker` (A0, run r40) | SIGNOFF PASS, 30 checks: setup +20.0 ps at SS, hold +3.95 ps at FF, 127.95 mW | check_floorplan 23 of 23, check_layout 10 passed and 4 open, four-state reset 18 of 18, scan shift 10 of 10 |
| `stereo_tracker-eco1` (release 1.2) | not ended at landing (run r42): lock, size, structure, placement, design, crossings, grid, equiv, frozen, coverage, bench, lvs, parasitics, electrical, corners, slack, macros, exceptions, constrained, clocks, sdc and power had passed, the rest was still running; rtl will meet its `tool:` row (first check: 583 registers, 509 macro inputs). The final step read setup +34.0 ps at SS and hold +7.3 ps at FF in the flow's extraction | check_floorplan 22 of 22 (placed utilization left out on the finished database), check_layout 9 passed, 4 open and 1 failed (spare clocks: spare_5_5 on clk_ahb now has a clk_core register nearest), four-state reset 18 of 18, scan shift 10 of 10 |
| `stereo_tracker-a1` (A1 on release 1.2) | not run in full on an A1 of the current sources; `--only equiv` passed 6 of 6 on run r42's A1 database (run r41's A1 had ended equiv in ERROR on 31 CRC registers) | `make a1-layout` on run r42's change: route check passed at the third attempt (attempts 1 and 2: end-of-line markers on M3 beside `spare_regs_1` cells); its timing step and the own checks had not ended at landing |

The function checks of both patched copies (commit 74c7555, in CI and in run
r42, release 1.2 and A1 alike): model 26 of 26, four-state reset 18 of 18,
four-lane bench 3 of 3 and the start-reset run, assertion bench 45 of 45, and
the sign-off command's bench 16 of 16, coverage 99.458% (A1 99.459%) of lines
and 99.109% of branches, mutants 29 of 30 and 18 of 20.

Not signed off, because: the sign-off command's rtl check cannot judge release
1.2's netlist (the `tool:` row `stereo_tracker-eco1:rtl` in signoff/pending;
retried with signoff 1.6d in runs r41 and r42, 583 registers and 509 macro
inputs on run r42's first patched netlist), so the change's run ends in SIGNOFF OPEN and would fail with the
release bars, which allow nothing open; A1 carries the same RTL and will meet
the same. The A1 sign-off command has not run in full on an A1 of the current
sources. Not run: one
uninterrupted `make signoff SIGNOFF_ARGS=--release` of all three levels from a
clean clone; the levels ran one by one in the working build folder, A0 in run
r40 and the other two in run r42. Such a run takes about seven hours on this
machine (A0 to GDS 2 hours, the change's routing 2 hours, three sign-off runs of
about an hour each), longer than a working session here.

**Release 1.1 work.** The testbench and the bench cases are
locked beside the limits, and the die area is held to 86,200 to 90,000 um2.
Global routing and everything before it repeat byte for byte at a pinned
thread count (run r29), after the clock-tree hooks stopped ordering registers
by object handle; on a new machine, run r35's global route read the same
figures after repair (setup +10.18 ps, hold +9.97 ps, 99 hold buffers) as
the build of the same commit that a restart had cut short in its detailed
routing (only these figures were compared). Release 1.0's tree was traced on a rebuild of its
commit (run r28): the engine's gates set the depth, and every other branch
was padded to it. The flow now builds the tree in its pre-tree hook
(specification, section Clocks and resets): `clk_core`'s pin stands in the
first right-eye ring channel with a root buffer 3.7 um from it, clock gates
are cloned by place (301 gates and clones on `clk_core` in r35), every
register sits one gate and one leaf below a trunk of equal levels, and spare
flops and macro clocks hang at the gates' depth. Four trials (run r30), two
routed runs (r31, r32), a first release attempt (r34) and a whole build with
its mends (r35), against the rebuild of release 1.0 (run r28):

| Figure | Release 1.0 | Trial T4 (r31) | Flow of f0cc9a2 (r32) | Flow of 20b574d (r35) | Release 1.1 (r36) |
|---|---|---|---|---|---|
| clk_core insertion and skew, slow | 370.2 to 510.3 ps, 140.1 ps (r28) | 298.7 to 436.1 ps, 137.4 ps | 284.5 to 421.4 ps, 136.8 ps | 295.4 to 431.5 ps, 136.1 ps | 294.7 to 429.9 ps, 135.2 ps |
| clk_ahb insertion and skew, slow | 232.9 to 324.2 ps, 91.3 ps (r28) | 195.4 to 286.1 ps, 90.7 ps | 195.6 to 290.0 ps, 94.4 ps | 191.5 to 289.9 ps, 98.4 ps | 191.8 to 289.2 ps, 97.4 ps |
| Macro lead at the fast corner (window 30 to 36 ps) | -64.8 to 34.0 ps (r28) | -39.0 to 20.7 ps | -35.5 to 21.6 ps | -31.7 to 27.0 ps | -32.1 to 26.4 ps |
| Hold buffers (aim fewer than 1,756) | 3,512 (r28) | 2,037 | 2,043 | 1,966 | 1,966 |
| Hold at FF, setup at SS (sign-off; aims +3 and +10 ps) | +0.80 ps, +17.7 ps (r24) | +1.61 ps, +11.8 ps | +3.58 ps, +13.7 ps | +0.32 ps, +22.6 ps (+3.97 ps with the ECO aim of c5d04eb) | +3.95 ps, +20.0 ps |
| Clock slew at TT (aim 57 ps), clk_core port skew at SS (bar 50 ps) | 59.98 ps, 41.5 ps (r24) | 50.73 ps, 46.0 ps | 48.95 ps, 48.3 ps | 39.45 ps, 46.1 ps | 39.76 ps, 44.37 ps |
| Signal slew (sign-off electrical, 320 ps) | met (r24) | one net at 335.3 ps | met | one scan hop at 381.7 ps at SS | met, 269.4 ps at worst |
| Workload power (sign-off) | 128.42 mW (r28) | 127.79 mW | 127.80 mW | 127.93 mW | 127.95 mW |
| Tree buffers, clock gates, hold buffers (power) | 5.573, 0.048, 0.160 mW (r28) | 4.599, 0.530, 0.189 mW | 4.612, 0.528, 0.189 mW | 4.666, 0.516, 0.190 mW | 4.672, 0.514, 0.190 mW |
| Placed logic cells | 68,642 (r28) | 67,394 | 67,403 | 68,017 | 68,181 |

Run r36 is the release run (runs/r36_release_1_1.rst). Runs r31 and r32 ran a partial sign-off (equiv, slack, clocks, electrical,
power, routing, parasitics, corners). Run r34, the first release attempt
(`make signoff SIGNOFF_ARGS=--release` of 54576b8 from a clean clone),
failed equiv, rtl and gatesim on a scan restitch that had rewired five
functional loads, clocks on port registers hung on a gate clone of size 1,
slack on a gate clone spread over 171 um of wire, electrical on a 41-load
net, and record on release 1.0's wire length (runs/r34_release_attempt_54576b8.rst).
Commit 20b574d mended those four causes, and run r35 built it from an empty
folder: the whole sign-off run passed 28 checks and failed electrical on
one scan hop of 118 um that global routing's estimate had read at 285 ps
(runs/r35_mends_of_r34.rst). Commit 7be2762 repairs slew at global routing
to 70% of the limit and makes the A1 route check leave out a spare group
whose tie-low net A1 routes again; commit c5d04eb raises the ECO's hold aim
to 10 ps, which on r35's routed database took the sign-off's hold at FF from
+0.32 to +3.97 ps. The remaining skew sits in the trunk's last level, whose
wires differ in length (runs r31, r32 and r35), and runs/r32_clocks.png
shows r32's clock nets.

**A clean `make signoff` of release 1.0's commit can end in SIGNOFF FAIL at
both levels.** One uninterrupted `make signoff` from a clean clone of commit
d90f81e, with an empty build folder and release 1.0's limits, took 3 hours 4
minutes at 8 threads. Its A0 rebuild took other global routes than runs r24
and r25, and both levels failed with 28 checks passing:

    stereo_tracker     hold/func/FF -0.102 ps (window[719] to reference[335]), 2 of 30,592
                       endpoints, hold/shift/FF the same; clock slew/func/TT 60.344 ps
                       (at most 60) at u_calibration_cdc.settle_count[2], shift the same
    own checks         check_floorplan 22/22, reset-x 18/18, scan shift 10/10,
                       check_layout 9/12 (clk_core skew 140.0 ps, insertion 370.7 to
                       510.7 ps; clk_ahb skew 91.6 ps; 13 macros not leading)
    stereo_tracker-a1  hold/func/FF -20.877 ps (u_status_cdc.dst_data[68] to
                       spare_regs_1_flop0), 3 of 30,601 endpoints; clock slew 60.347 ps;
                       record: hold recorded as +0.804 ps

Release 1.0's verdicts therefore belong to the databases of runs r24 and r27,
not to its build: bars met by fractions of a picosecond fall either way with
the routes. Release 1.0 stays tagged as it is. Release 1.1 rebuilds the
clock tree of the same RTL by structure and closes with margin (status
above). Release 1.0's A0 is run r24's layout: run r23 built it from an empty build folder at
commit 5af6c63 (RTL of 21d3a7c) through detailed routing, and run r24 ran
the ECO and final stage of commit c1144e0 on that routed database. Its whole
sign-off run ended in **SIGNOFF PASS stereo_tracker** with 29 checks (checkout
of b1d662d), and with the release bars (`--release`, checkout of 04f967b) in
SIGNOFF PASS with 30 checks (runs/signoff.csv,
runs/r24_port_register_eco.rst). A1 is run r27's layout on r24's A0
database: `make a1-layout` of commit c9c3a18 maps both late changes onto
spares, routes 73 nets (1,806.8 um) with every other net held, and its route
check, the GDS comparison below V1 (20 layers identical) and `signoff run
signoff/stereo_tracker_a1.toml --release` pass: **SIGNOFF PASS
stereo_tracker-a1**, 31 checks, frozen 9 of 9 among them
(runs/r27_a1_patch_free_pins.rst). Of the project's own checks,
check_floorplan, the four-state reset and the scan shift of the routed
netlist pass, and check_layout misses the plan's clock-tree targets (skew,
insertion and macro lead), which signoff/pending lists.

**Release 1.0** is commit c9c3a18 (git tag 1.0) with the layouts of runs r24 (A0) and
r27 (A1), the best routed databases: from that checkout `signoff run
signoff/stereo_tracker.toml --release` on r24 ended in SIGNOFF PASS
stereo_tracker with 30 checks, and `signoff run
signoff/stereo_tracker_a1.toml --release` on r27 in SIGNOFF PASS
stereo_tracker-a1 with 31 checks (runs/r27_a1_patch_free_pins.rst). The
plan's clock-tree targets stay missed after several tree attempts
(check_layout, signoff/pending), so the block is released with that miss and
is not signed off against those targets; the sign-off command passes both
levels.

`make signoff` ran in one piece from a clean clone (run r25). Its A0 rebuild
differs slightly from r24 (global routing did not then repeat bit for bit), passed its
own checks as r24 did, and passed the sign-off command (SIGNOFF PASS, 30
checks, and 30 with the release bars). Its A1 part stopped in the ECO on a
spare pad that r25's wiring trapped; commit 39d7d33 mends that, and its A1
parts, run by hand on r25's database, mapped and routed A1 (route check and
comparison below V1 passing) and passed the sign-off command with the
release bars (SIGNOFF PASS stereo_tracker-a1, 31 checks;
runs/r25_make_signoff_clean_clone.rst).

**RTL freeze** is declared again at two lanes. Runs r15 and r16 synthesized
the RTL of commit e27db76: 63,039 cells with 14,021 flops, and an outline of
349.704 x 251.640 um (88,000 um2 of die) at 46% with the growth that run r11
measured. Commit 21d3a7c then rewrote one statement of the disparity engine
(the search window's alignment) because Icarus 13 aborts on it; the sign-off
command's equivalence check proved that RTL equal to r16's netlist. A clean
build of 21d3a7c synthesizes 62,445 cells and gives a die of
349.434 x 251.640 um (87,932 um2, runs r19, r23 and r24). No RTL has changed
since.

## Targets and results

Figures come from run r36, the release run of release 1.1: one
uninterrupted `make signoff SIGNOFF_ARGS=--release` of commit c5d04eb from a
clean clone (runs/r36_release_1_1.rst), its A0 sign-off, own checks and A1
parts. Release 1.0's figures (runs r23, r24 and r27) are in the README of
tag 1.0. Timing and power figures that rest on the fakeram macros use their
typical-only views, so they are estimates.

| Target | Limit | Measured (run r36) |
|---|---|---|
| Setup at every corner and mode, routed and extracted | 1.0 ns; the flow aims at +10 ps | met: +20.0 ps func at SS (sent to feature_count[30]), +182.3 ps TT, +235.1 ps FF; shift +719.4 ps at SS |
| Hold at every corner and mode | 0; the flow aims at +3 ps | met: +3.95 ps at FF (scan_in[3] to a disparity window register), +12.5 ps at TT, +17.1 ps at SS, after the ECO's 335 swaps for hold |
| Hold buffers | fewer than 1,756 (the plan's aim) | missed: 1,966 (1,867 after the tree, 99 at global routing) |
| Global routing overflow | none | 0 (802,181 um) |
| Detailed routing and DRC | clean | 0 router violations, 668,892 um of wire; the sign-off's DRC deck, routing and LVS pass |
| Standard cells | about 51,000 (the lock's ceiling is 102,000) | 62,445 synthesized at two lanes from the RTL of 21d3a7c (76,939 at four lanes); 68,181 placed |
| Outline | 1.4:1, 46% utilization; die 86,200 to 90,000 um2 | core 342.954 x 245.160 um, die 349.434 x 251.640 um (87,932 um2); 45.97% routed |
| Pin edges, keep-out, macro orientation, core clock pin, routing layers M2-M7 | as specified | pass (check_floorplan, 23 of 23) |
| SLVT share | at most 35% of cells | 0.07% (46 of 68,181) |
| Spare cells | about 2%, every cell within 25 um of a group | 95 groups, 1,330 cells, 1.95%; farthest cell 23.39 um; 7 groups with both flops on clk_ahb within 25 um of the register file |
| Scan | 8 chains, 0-6 on clk_core within 5%, 7 on clk_ahb | 1,966 to 1,969 flops on chains 0-6, 444 on chain 7; every chain shifts in simulation of the routed netlist |
| Clock slew and port-register skew | 60 ps, 50 ps (clk_ahb 125 ps); the flow aims at 57 ps and 3 ps inside | slew 39.76 ps worst at TT; clk_core port registers within 44.37 ps at SS; clk_ahb within 59.54 ps |
| Clock tree | 30 ps skew, 300 ps insertion, macro lead 30 to 36 ps at FF (the plan's targets) | missed: clk_core 135.2 ps skew, insertion 294.7 to 429.9 ps; clk_ahb 97.4 ps skew; macro lead -32.1 to 26.4 ps, no macro in the window; root buffer 3.7 um from the pin |
| Power | at most release 1.0's 128.4 mW | 127.95 mW at the typical corner over the workload run (estimate); tree buffers 4.672 mW, clock gates 0.514 mW, flops 8.864 mW, hold buffers 0.190 mW, spares 0.230 mW |
| Static IR drop | 2% per rail, grid designed for 1.5% | 1.27% VDD, 0.98% VSS at macro_clock_buffer_20, at the typical corner (estimate) |
| Lanes | 2 to 4 | 2 (4 also simulated) |
| Candidate latency (dequeue to result) | at most 256 / lanes + 48 cycles (176 at two lanes) | 155, 27 beyond the lanes' 128 (93 at four lanes) |
| Lane cycles per candidate | lane cycles x lanes at most 256 | 128 x 2 = 256 (64 at four lanes) |
| Frame rate at 16,384 candidates and 204,800 beats | at least 120 fps | 261.7 fps (beat 7.06 cycles, candidate 145 cycles) |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.44% lines, 99.08% branches; 29 of 30 and 18 of 20 caught |
| A1: at most 30 spare gates a change | 30 | tie rule 0 gates and two spare tie-lows; overflow bit 30 gates and 9 spare flops |
| A1: GDS identical to A0 below V1 | identical | 20 layers below V1 identical; 68 nets routed at the third attempt; route check: 70 of 70 nets joined without patches, no check_drc marker that A0 lacks |
| A1: the same limits as A0 | as A0 | SIGNOFF PASS with the release bars, 31 checks: frozen 9 of 9, record 25 of 25, routing 0 violations, drc, setup +19.7 ps at SS, hold +3.64 ps at FF, clk_core port registers within 44.37 ps at SS, clock slew 39.76 ps at TT, 127.95 mW |

## What is closed and what is open

Closed: the specification and interface specification (doc/), the bit-exact
reference model and its cases (model/, tests/cases/), the RTL with `LANES` as
a parameter of the engine, built at two lanes and simulated at four (rtl/),
the self-checking testbench with sixteen runs (tb/), constraints for the func
and shift modes (constraints/), and the flow from RTL to GDS and the hand-off
views (flow/, `make views`) with spare groups, eight stitched scan chains with
port buffers, a clock tree of the project's own with leaf span, leaf slew
and port-register passes, a split of nets of more than 32 loads after the
tree, a power grid with straps of its own in every narrow macro channel,
bounded timing repair at global routing and a post-route ECO by
threshold-voltage swaps (data paths, the clock buffers of macros and flops
with hold misses, and the own clock buffer of a late port register). The
design review rows (doc/design_review.rst, R1 to R11, L1 to L9, S1 to S5, T1
to T5, and C1 to C5 of the clock-tree revision) each name their test or run. In release run r36 (commit c5d04eb, with
the release bars) A0 passes the sign-off command, SIGNOFF PASS with 30
checks, and A1 passes it, SIGNOFF PASS with 31 checks; runs/signoff.csv holds the figures
that its record checks held within 2% (A0's from run r35, A1's from the
A1 layout on run r24); on r36's
database the project's own check_floorplan (23 of 23), four-state reset
simulation (18 of 18) and scan shift simulation of the routed netlist (10
of 10) pass. CI (`.ci/run`, which calls `make ci`) passed in a clean clone
of commit aa0baef with an empty HOME and a wiped environment in 14.9
minutes at its defaults of 8 flow threads and 6 function jobs on an
otherwise idle machine (and at b0ece1e in 15.9 minutes at `CI_THREADS=4
FUNCTION_JOBS=3` beside the release run); it includes the assertion bench
(45 runs) and the core clock pin item. The commits after aa0baef change
documents only.

The A1 stepping: its RTL, specification, model and bench changes are patches
in eco/ that `make a1-sources` applies to a copy. `make a1-layout` maps both
changes onto spare cells of the A0 database (a spare is used only where the
router can leave its pads on M2, and a spare whose pad is trapped once every
pad stands is left out and the mapping made again), joins each new load on an
A0 net to the nearest buffered copy of its signal, places the spares against
each driver's reach and the clock skew to their launching registers, and
routes only the changed nets. In the router's session every other net is
held: special, so that no router takes it up, with its wiring near the new
routes drawn as block obstructions, against which the detailed router
applies the corner-spacing and end-of-line rules that it does not apply
against special wires. `flow/a1_route_check.py` then judges the spliced
database as extraction and the DRC engine see it: every routed net must join
its pins without its minimum-area patches, and check_drc in windows around
the new wiring must find no marker on A1 that it does not find on A0 (each
such marker is checked again in a window centred on it). It failed on run
r24's A1 layout with the sign-off's 19 routing markers and on run r26's with
its open net. `flow/a1_timing.tcl` then extracts the A1 database and times it
in a session for each mode and corner, as the sign-off does. The recipe fails
on hold under +3 ps at any corner, setup under +10 ps at the slow corner or
under zero at the fast one, register or macro clock pin slew over 57 ps at the
typical corner, a loaded net without parasitics, or an endpoint that nothing
bounds, and it prints the port registers' offsets from the mean clock arrival.
`make compare-base-layers` compares the two GDS below V1, and `make views-a1`
writes the A1 views.

Open, each with its figure in signoff/pending where a check judges it:

- Release 1.2 is not signed off and not tagged (status above): the change
  ends in SIGNOFF OPEN on the rtl check's `tool:` row, the A1 sign-off
  command has not run in full on an A1 of the current sources, and no uninterrupted
  `make signoff SIGNOFF_ARGS=--release` of all three levels has run (about
  seven hours on this machine).
- The change's setup margin rests on the final step's setup pass: in run
  r42 the copied enable cone of `row_align`'s control gate read -56.8 ps at
  SS after routing and repair (an A0 register's QN reached across about 300
  ps of wire through three x0.67 repeaters; A0's own cone met +101.7 ps),
  and five SLVT swaps brought it to +39.7 ps. The ECO netlist step does not
  tap the nearest buffered copy of an A0 signal, as the A1 step does.
  Power was 128.29 mW in run r41 against release 1.0's 128.4 mW (estimate,
  typical-only fakeram views).
- check_layout's spare clocks item fails on run r42's change: spare group
  `spare_5_5`, on `clk_ahb` beside the register file, now has a `clk_core`
  register as its nearest (it passed on run r41's change). It is listed as a
  miss and has no pending row; which new register lies nearer was not looked up.
- A1 on run r42's change passed its route check only at the third attempt
  (end-of-line markers on M3 at `a1_drops_seen` beside `spare_regs_1` cells);
  earlier, A1 needed two route attempts on the changed A0 (a corner-spacing marker on
  M2 between `spare_4_5_low` and a net of the change; runs r40 and r41), so
  spare group `spare_4_5` goes unused.
- A1's equivalence check (run r41, partial sign-off run) left the next
  states of the 31 frame CRC candidate registers undecided. `result_crc` now
  keeps its own hierarchy in synthesis, the release 1.2 and A1 syntheses of
  run r42 give the same module line for line, and the A1 sign-off's equiv
  check alone (`--only equiv`) passed 6 of 6 on run r42's A1 database (third
  route attempt, before its timing step had ended). The rest of A1's
  sign-off has not run on it.
- A1's frozen M1 exceptions in `signoff/stereo_tracker_a1.toml` are copied
  by hand from the list of new VIA12s that `make a1-layout` writes
  (build/a1/flow/eco/a1_new_vias.txt, run r41); a rebuild that maps a change
  onto other spares fails frozen until the list is copied again.
- CI of commit 74c7555 passed in a clean clone with an empty HOME and a
  wiped environment, but took 121.5 minutes at `CI_THREADS=4 FUNCTION_JOBS=3`
  on a machine shared with a routing run, against the aim of 20 minutes
  (within the 180-minute limit); its time on an idle machine was not
  measured. The later commits change the ECO netlist step, the frozen
  table and documents, and were not CI-run.
- The frame-start test runs one seed in each bench run; its second step (a
  core reset after an abandon) has not been seen failing on its own, since
  release 1.1's RTL stops at the error limit in the first step. A camera
  that does not hold a beat with `tuser` until it is taken (AXI4-Stream asks
  it to) can let one eye's frame start be taken while the other's is
  withdrawn; the block then keeps that beat in its port register as release
  1.1 did.
- The placement step lists 22 CRC flops up to 36.2 ps after the flops
  around them, over the tree's 30 ps target (the free-running leaves near
  the egress stand far apart); the step fails only outside release 1.1's own
  range of arrivals (run r40: new `clk_core` flops 341.2 to 429.8 ps within
  318.1 to 452.5 ps). The routing step meets DRT-1231 on the same start pin
  (`u_census_ring_l.captured_4[39]/D`) in every trial and routes the first
  pass twice.
- The sign-off's rtl check cannot judge release 1.2 (`stereo_tracker-eco1:rtl`
  in signoff/pending, a fault of the command): it fails on the synthesized
  netlist of release 1.2's RTL as on the change, and passes on the same RTL
  with the CRC's record input tied to zero (run r37; again with signoff 1.6d in run r39). The equivalence check
  and the gate-level simulation stand in; no own check was written for it.
  A1, made on release 1.2, will meet the same.
- The ECO keeps no old `STATUS` select and clear gates by name, as the plan
  says: it copies the `STATUS` next state and the read decode whole, A1 finds
  its nets among the copies, and the old gates, which would drive nothing,
  are removed (design review E8).
- `make signoff` now ends with status 0 only when every failure that a part
  reports is listed in signoff/pending (check_layout prints listed misses as
  OPEN); with a scratch list that lacks the `clk_ahb` tree row, check_layout
  failed that item and ended with status 2. This was run on r36's database,
  not in a whole `make signoff`.
- The tree, built by structure, misses the plan's targets (check_layout,
  signoff/pending): on run r35, clk_core skew 136.1 ps and insertion up to
  431.5 ps (targets 30 and 300), clk_ahb skew 98.4 ps, no macro in the lead
  window of 30 to 36 ps, and 1,966 hold buffers against fewer than 1,756.
  Structural attempts are recorded in runs r30 to r32; the remaining skew
  sits in the trunk's last level, whose wires differ in length, and the
  macro clock buffers are fed over long wires from their taps.
- A clean `make signoff` of release 1.0's commit ended in SIGNOFF FAIL at
  both levels (status above).
- A1 robustness: in run r36 `make a1-layout` needed three of its four
  route attempts (5 and then 4 markers that A0 lacks, on spare flops' scan
  nets and a tie-low net) before its route check passed, and on r35's
  database two; each attempt leaves spares out, so a database with more such
  markers could exhaust the attempts. The overflow bit still takes all 30
  spare gates that a change may use (runs r27, r31, r32, r35 and r36), which
  leaves no spare gate for a hold fix in A1.
- The ECO stage cannot add cells: a version that follows the ECO round
  (incremental global routing, wires destroyed only on changed nets) grew
  past 31 GB in detailed routing on run r11's database and was stopped.
- Mutant 94 of the mutants check (the engine's lost core reset of
  result_pending) survives: no output of the top differs by the reading in
  the specification's section on mutants, no bench case catches it, and a
  miter of the engine did not finish its induction.

Known weaknesses, found by reasoning or by the checks and not mended: the
sign-off's bench is built without Verilator's assertions, so only `make
bench-assertions` evaluates them, and one of them fails on mutant 94; the
locked bench alone does not catch a fault in the engine's forward search that
an assertion does; the engine relies on the queue
holding a candidate's fields while it is offered, which the specification's
front end section does not state; the reference model bounds the queue's
fill near row ends (columns 1008 and above) with figures read from the RTL,
not measured; the frame after an abandoned one tracks against the abandoned
frame's features (as specified); the track ID counter wraps after 65,536 new
IDs; track matching is first-come in record order, not a best pairing; the
register port of release 1.1 holds a transfer addressed during the register
reset until the reset ends, which relies on a compliant interconnect (release
1.2 answers it with ERROR at once);
check_layout measures each macro's lead against the mean of all core flops,
not of the flops that launch into it (the clock trace gives both). The
views' shift-mode SDC holds `scan_en` at 1, and OpenSTA then passes no clock
through the clock gates, so an integrator's OpenSTA leaves most registers
unclocked in shift (the sign-off times them); the A1 timing step reads
run-time copies of the sequential Liberty without the clock gates' condition
for the same reason. The ECO's timing read +3.1 ps of hold at FF where the
sign-off read +1.61 ps on run r31. The stage keys do not hash the tool
binaries or the host, so two builds on different machines can differ
without a key telling them apart. The ECO stage's summary after its swaps misreports setup (run
r15 printed -1,667 ps, where the sign-off read of the written database is
the figure that counts). The ECO's own timing reads port-register arrivals
about 10 ps from the sign-off's (sent at 39.7 against 50.2 ps in r23), so
its port margin of 35 ps rests on that one reading. In r24 the worst clock
pin passes its 60 ps by 0.02 ps and the worst hold path by 0.8 ps, and a clean
rebuild of its commit broke both. The fanout split's bounds (above 32
loads, in groups of 24) rest on one net of run r34, which read 334 ps of
slew at FF with 41 loads. Global routing's slew margin of 30% rests on one
scan hop of run r35 (285 ps estimated, 382 ps extracted), and the ECO's hold
aim of 10 ps on one input-port path of r35 that the ECO read 4.7 ps above
the sign-off. When the A1 route check finds a marker on a net that A1
changed, the next attempt leaves out every spare that A1 took off that net,
so a tie-low marker costs a whole spare group; how many attempts the spares
can bear was not measured. Hold at FF in run r36 is +3.95 ps at sign-off
and +3.64 ps in the A1 timing step, 0.95 and 0.64 ps above the aim, on
a scan-in path; the ECO's own timing read hold at FF at +8.0 ps after its
swaps, short of its 10 ps aim. The stand-alone view SDC files name the
build folder they were written from (`VIEWS_RUN`), not a run number. The A1 overflow bit's
core-reset rule is exact only for a core reset of at least eight `clk_core`
cycles, and FRAMING_ERROR is still set after a core reset that clears a
nonzero count. The A1 ECO's rule for a way out of a spare's pads looks only
along the pin's own M2 track and 0.1 um of M3, leaves out 19 spare cells, and
does not check pads on A0 cells; its reach, gate filter and hold rule are set
from the r20 to r25 databases. The A1 router still ends with one
end-of-line keep-out marker against obstructions (r26, r27) that the check
with every net drawn does not report; the route check drops a marker that
check_drc reports in a 20 um window but not in a window centred on it (five
same-net markers on `_051610_` in r26, where the wires overlap without a
gap), and check_drc reports over a hundred markers on A0 in those windows
that the sign-off does not count, so the check rests on the difference
between A1 and A0. A kept net's minimum-area patches are left out of the
router's view, and only the check judges other wires against them. The probes
of the A1 route also suggest that no router-based check applies corner
spacing against special wires such as the power grid, which only the DRC
deck's windows then judge; this was not checked further. Rebuilds of A0
from the same inputs differed: run r25 routed 674,270 um where r23 routed
674,271 um, and its ECO made other swaps, so hold at FF came out at +0.23 ps
against r24's +0.80 ps. Run r29 found every stage through global routing, and
the first detailed-routing iteration, repeating byte for byte at a pinned
thread count on one machine; the later routing iterations, the ECO and the
final stage were not repeated, so where r23 and r25 parted is not known.
Detailed routing takes 60 to 76 minutes at two lanes and peaks near 33 GB,
and the sign-off's routing check runs processes of about 9 GB each, so two
sign-off runs beside other work can run out of memory (one of run r26's was
stopped so, and reported an error in routing).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/stereo_tracker.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, SymbiYosys with yosys-abc, Verilator 5, Icarus Verilog, KLayout's Python
module, GNU make, GNU patch (release 1.2 and A1 are patches on a copy) and Python 3 with NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-checks, the four-state reset simulation in Icarus, the
testbench on the four-lane engine (`make bench-four-lanes`), the testbench with the RTL's assertions
enabled (`make bench-assertions`), and the sign-off command's lock, design,
bench, coverage and mutants checks beside the flow through global placement
with the spare groups and the scan stitch that follow it. On that database it then runs the early sign-off run, the
floorplan and scan check (without the items that need a legal placement) and
the scan shift simulation through every chain. The goals wait for the whole
run, which has the routed block's die area. It runs the model's self-checks,
the four-state reset, the four-lane bench, the assertion bench and the sign-off
command's function checks of release 1.2's patched copy and of the A1
stepping's copy as well (`make eco1-sources`, `signoff/stereo_tracker_eco1.toml`,
`make a1-sources`, `signoff/stereo_tracker_a1.toml`); both four-lane benches
add the core resets while a frame start waits.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final` (each stage reruns only
when the content of its inputs changes), `make views` (GDS, netlist, SPEF,
LEF, slow and fast Liberty and a stand-alone SDC of each mode and corner in
build/views), `make check-views-sdc`, `make image`,
`make check-floorplan` (`ROUTED=` adds the routed block's items, `GLOBAL=1`
takes a database before legalization), `make check-layout` (`LAYOUT_CHECKS=` picks items by
name, spaces written as '-'), `make scan-shift`, `make reset-x`, `make mutant-proofs` (the equivalence proofs of surviving mutants),
`make test-model`, `make ir-map` (drop maps of the last sign-off run),
`make power-groups` (power and cells of the tree, clock gates, flops, hold
buffers and spares from the last sign-off run), `make clock-trace`
(`TRACE_ODB=` and `TRACE_SPEF=`: every level of both trees, the gates, the
macro clock paths and the hold buffers by place),
`make sources` (the supply feed points of the sign-off
configuration, written again from the grid when the outline changes).
`python3 model/make_cases.py` writes the bench cases again.
For the A1 stepping: `make a1-sources` (the patched copy in build/a1/src),
`make a1-cases` (the A1 cases, written into eco/tie_cases.patch),
`make a1-synth`, `make a1-layout` (the spare-cell ECO on the A0 database),
`make a1-timing` (its timing alone; A1_TIMING_ODB, A1_SETUP_MARGIN,
A1_HOLD_MARGIN and A1_CLOCK_SLEW set the database and margins),
`make views-a1` (the A1 views in build/a1/views), `make test-model-a1`,
`make reset-x-a1`, `make function-a1`, `make own-checks-a1` (check_floorplan
of the A1 database, the four-state reset of the A1 sources and the scan shift
of the A1 database) and
`make compare-base-layers` (the two GDS below V1). `make a1-layout` maps and
routes again, up to `A1_ROUTE_ATTEMPTS` times (4), while its route check finds
new markers, each time leaving out the spare cells within 2 um of them.
For release 1.2: `make eco1-sources` (the patched copy in build/eco1/src),
`make eco1-cases` (the CRC expectations, written into
eco/frame_crc_cases.patch), `make eco1-synth`, `make eco1-netlist` (the
changed registers' cones copied into the finished A0, `flow/eco1_netlist.py`),
`make eco1-first-check` (the sign-off's equiv and rtl checks on that first
patched netlist), `make eco1-layout` (placement, routing of the changed nets,
repair, fill and the final stage, each step redone by `flow/eco1_stage.py`
when its inputs' content changes), `make views-eco1`, `make own-checks-eco1`
and `make reset-x-eco1`.
`make tree-image` draws one level of the routed clock tree (`TREE_LEVEL`, a
pattern of its drivers' names; by default the taps two levels below
clk_core's centre buffer) into build/flow/tree_level.png.

The whole sign-off, outside CI, takes about three hours on 8 threads in
one piece: in run r36 the flow to GDS took 50 minutes (detailed routing 19
minutes), the views and own checks 11 minutes, the A0 sign-off command 35
minutes, the A1 synthesis, layout (three route attempts), timing and views
about 40 minutes, and the A1 sign-off command 30 minutes (2 hours 46
minutes in all, 00:05 to 02:51 UTC):

    make signoff                        # SIGNOFF_ARGS=--record renews runs/signoff.csv

It checks the committed feed points against the grid, builds the block to
GDS and the views, runs the project's own checks (floorplan, layout, reset
four-state and scan shift on the routed netlist) and then
`signoff run signoff/stereo_tracker.toml` with every check. A1 follows on
A0's routed database: the patched RTL's netlist (`make a1-synth`), the
spare-cell ECO with its route check (`make a1-layout`), its views (`make
views-a1`), the comparison below V1 (`make compare-base-layers`), its own
checks (`make own-checks-a1`) and `signoff run signoff/stereo_tracker_a1.toml`.
Release 1.2's change runs between the two (`make eco1-layout`, `make
views-eco1`, `make own-checks-eco1` and its sign-off), and A1 is made on the
changed A0. Run r25 ran the target in one
piece from a clean clone; its A0 part passed, and its A1 part stopped in the
ECO on a trapped spare pad, which the A1 parts of a later commit, run by hand
on r25's database, mended (runs/r25_make_signoff_clean_clone.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reset and scan benches, simulation models of the kit cells |
| model/ | reference model, case generator and its self-checks |
| tests/ | generated cases, scan shift and reset scripts, fault scripts |
| constraints/ | SDC by clock and interface, one top file per mode |
| flow/ | ORFS settings by stage, hooks, and the project's layout checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs and a record of each run that decided something |
| eco/ | patches of release 1.2 and of the A1 stepping, applied in order to a copy |
| designs/ | design files of the release 1.2 and A1 sign-off configurations |
