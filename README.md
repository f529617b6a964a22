# stereo_tracker

`stereo_tracker` is the stereo feature triangulation tracker of a visual-inertial
headset SoC: a flat ASAP7 block that takes two rectified 8-bit camera streams on
AXI4-Stream, finds FAST-style corners in the left image, matches each against the
right image by 5x5 census Hamming cost over 128 disparities with a right-to-left
consistency check, triangulates it to a 16-bit fixed-point 3D point, and tracks the
best feature of each grid cell from frame to frame. Results leave as 128-bit
AXI4-Stream records; an AHB-Lite slave carries calibration and status. It is built
at two disparity lanes (the top's `LANES` parameter, four also simulated) with 23
fakeram macros, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/routed.png)

The picture is the routed two-lane block of release 1.1 (run r36), as the
flow's final report draws it (scaled to 900 pixels with ImageMagick):
macros pale green, cells and their wiring between them, M4 to M7 wires in
blue and red. runs/placed.png shows r36's placement, drawn by the script of
`make image`, runs/r36_tree_level.png one level of its routed clock tree,
drawn by the script of `make tree-image` (the 16 taps two levels below
`clk_core`'s centre buffer in magenta, lines to their loads in green), and
runs/r40_eco1_placed.png release 1.2's changed cells over release 1.1's block.

## Status

**Release 1.1** (git tag 1.1, commit c5d04eb, run r36) is the signed-off
release: one uninterrupted `make signoff SIGNOFF_ARGS=--release` from a clean
clone with an empty build folder ended in SIGNOFF PASS stereo_tracker (30
checks) and SIGNOFF PASS stereo_tracker-a1 (31 checks), with check_floorplan,
the four-state reset and the scan shift passing on its database. Release 1.0
(git tag 1.0, commit c9c3a18) stands on the databases of runs r24 (A0) and r27
(A1); that commit's README gives its figures.

**Release 1.2** is made and checked level by level, and is not signed off and
not tagged. It adds a CRC-32 of each frame's result records, readable at 0x060
(`FRAME_CRC`) and 0x064 (`CRC_FRAME`), and a mark on the first status snapshot
after a core reset, which `STATUS.FRAMING_ERROR` and A1's overflow bit use
(integration notes, section Release 1.2). It also mends two reset faults that
release 1.1's A0 keeps:

- A frame-start beat (`tuser`) that waited in a pixel port register was lost
  by a core reset, so the eyes could stay a camera frame apart after it.
  Release 1.2 does not accept a beat with `tuser` until both eyes' frame
  starts can be taken in one cycle, so it waits at the port, where no reset
  of either domain or of both loses it; the core reset empties the port
  registers, so the block starts with empty ports after power-up
  (`eco/frame_start_keep.patch`; interface specification, sections Pixel
  streams, Resets and Requests that meet).
- On a single-slave AHB-Lite layer the register port could power up with
  `ahb_hreadyout` low through the reset and then answer an ERROR that no
  transfer asked for. Release 1.2 has no hold: a transfer addressed during
  the register reset gets the two-cycle ERROR at once, and the two response
  flops return to ready and OKAY by the second `clk_ahb` edge from any
  power-up state while nothing is addressed (`eco/ahb_power_up.patch`).

Release 1.1's RTL, bench, cases and flow are unchanged, and make still builds
`stereo_tracker` from them. Release 1.2's specification, model, RTL, cases and
bench are the patches `eco/frame_crc.patch`, `eco/frame_crc_cases.patch`,
`eco/frame_crc_bench.patch`, `eco/frame_start_keep.patch` and
`eco/ahb_power_up.patch`, which `make eco1-sources` applies to a copy; A1's
patches apply on top of them (eco/README.rst). The change is made as an
engineering change of the finished A0 (`stereo_tracker-eco1`, `make
eco1-layout`), and A1 is made on the changed A0, which is the database that
tapes out.

The change was laid out again in run r44 (commit f101ca8's placement step,
which keeps new registers off the other clock's spare groups, on A0 rebuilt
from an empty build folder) and judged by its own checks and a part of the
sign-off command; A1 has not been laid out on it. The whole sign-off runs and
A1's figures are those of run r43 on run r42's layouts (the change with the
flow of commit e7fac84, A1 on it, judged at commit d1299b1).
runs/r44_release_1_2_spare_clocks.rst, runs/r42_release_1_2_frame_start.rst
and runs/r43_release_1_2_signoff.rst record them.

| Level | Sign-off command | Own checks |
|---|---|---|
| `stereo_tracker` (A0 of release 1.1, rebuilt in run r40) | SIGNOFF PASS, 30 checks: setup +20.0 ps at SS, hold +3.95 ps at FF, 127.95 mW | check_floorplan 23 of 23, check_layout 10 passed and 4 open, four-state reset 18 of 18, scan shift 10 of 10 |
| `stereo_tracker-eco1` (release 1.2's change) | run r44's layout, `--only frozen,routing,slack,clocks`: SIGNOFF PARTIAL, 4 checks passed: setup +36.9 ps at SS, hold +3.90 ps at FF, clk_core port registers within 44.99 ps at SS, clock slew 47.13 ps at TT, frozen 7 of 7, routing 0 violations (estimates where paths touch the macros). Run r42's layout (run r43): SIGNOFF OPEN, 28 checks passed, rtl open on its `tool:` row (397 registers, 509 macro inputs), DRC deck passed, 128.29 mW and IR drop 1.27% VDD, 0.98% VSS (estimates) | run r44: check_floorplan 22 of 22 (placed utilization left out on the finished database), check_layout 10 passed and 4 open (spare clocks passed), four-state reset 18 of 18, lockstep passed, scan shift 10 of 10 |
| `stereo_tracker-a1` (A1 on run r42's change; not yet laid out on run r44's) | SIGNOFF OPEN, 29 checks passed, rtl open on its `tool:` row (400 registers, 509 macro inputs): setup +33.7 ps at SS, hold +3.83 ps at FF, clk_core port registers within 44.54 ps at SS, clock slew 50.86 ps at TT, frozen 9 of 9, routing 0 violations, DRC deck passed, 128.29 mW (estimate); a first run before the row ended in SIGNOFF FAIL on rtl alone | check_floorplan 22 of 22, four-state reset 18 of 18, scan shift 10 of 10; `make a1-layout`: route check passed at the third of four attempts, its timing step 22 of 22; the GDS below V1 identical to the change's (20 layers); views written and their stand-alone SDC equal to the constraints (4 of 4) |

The function checks of both patched copies, in CI and in run r42 (release
1.2 and A1 alike): model 26 of 26, four-state reset 18 of 18, four-lane bench 3
of 3 and the start-reset run, assertion bench 45 of 45, and the sign-off
command's bench 16 of 16, coverage 99.458% (A1 99.459%) of lines and 99.109%
of branches, mutants 29 of 30 and 18 of 20. Each reset fault has a test that
fails without its mend: the `+start_case` steps of the `reset_status` run for
the frame start (release 1.1's RTL fails its first step, the earlier mend's
RTL its third; run r42), and the four-state reset, with `ahb_hready` driven
from `ahb_hreadyout` and the AHB outputs judged through the reset, for the
register port (release 1.2's copy with `ahb_regs`' mend reversed fails 2 of
18: `ahb_hreadyout` and `ahb_hresp` unknown from 5.37 ns of power-up; run
r43).

Release 1.2 is not signed off, because the sign-off command's rtl check
cannot judge its netlist: the `tool:` row `stereo_tracker-eco1:rtl` in
signoff/pending (retried with signoff 1.6d in runs r41, r42 and r43; 583
registers and 509 macro inputs on run r42's first patched netlist). The
change's run therefore ends in SIGNOFF OPEN and would fail with the release
bars, which allow nothing open. A1 carries the same RTL, and its rtl check
fails the same way (`stereo_tracker-a1:rtl`), so A1 ends in SIGNOFF OPEN
too. The own lockstep check
stands in (`tests/rtl_lockstep.py`, in `make own-checks-eco1` and
`own-checks-a1` on the finished databases and in CI on the synthesized
netlists): the RTL and the netlist run side by side in one Verilator
simulation from different random power-up states, with pixel streams,
back-pressure, AHB reads of every register and resets alone and together,
and every output is compared at every clock edge after reset (`scan_out`
not compared, and `res_tdata` only with `res_tvalid` until the first record).
It passed on release 1.2's synthesized netlist (seeds 1 and 2), on A1's
(seed 1) and on run r44's routed change (seed 1, 2,000,000 `clk_core`
cycles, 1,400 records, 480,049 register reads), and failed on a netlist with
one XNOR2 of the CRC's parity trees flipped and on one with a gate before
`u_feature_tracker.state[3]` flipped (`tests/faults/gate_flip.py`). The
rtl check itself was retried in run r44 on the synthesized netlist and failed
as before (400 registers, 510 macro inputs, 46 RTL registers without
partner). Also not
run: one uninterrupted `make signoff SIGNOFF_ARGS=--release` of all three
levels from a clean clone; the levels ran one by one in the working build
folder, A0 in run r40, the change and A1 in runs r42 and r43. Such a run takes
about seven hours on this machine (A0 to GDS 2 hours, the change's routing 1.5
hours, A1's layout 1 hour, three sign-off runs of about 1.5 hours each at 6
threads, two of them side by side).

**RTL freeze** is declared at two lanes: release 1.1's RTL (rtl/) is that of
commit 21d3a7c, which the sign-off's equivalence check proved equal to the
netlist of the freeze run r16, and coverage counts from it. Release 1.2 and A1
change it only through the patches in eco/.

## Targets and results

Figures of release 1.1 come from run r36, its release run: one uninterrupted
`make signoff SIGNOFF_ARGS=--release` of commit c5d04eb from a clean clone
(runs/r36_release_1_1.rst), its A0 sign-off, own checks and A1 parts; release
1.2's are in the table of levels above. Timing and power
figures that rest on the fakeram macros use their typical-only views, so they
are estimates.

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
views (flow/, `make views`, one Liberty view per corner, each written in a
session of its own) with spare groups, eight stitched scan chains with port
buffers, a clock tree of the project's own with leaf span, leaf slew and
port-register passes, a split of nets of more than 32 loads after the tree, a
power grid with straps of its own in every narrow macro channel, bounded
timing repair at global routing and a post-route ECO by threshold-voltage
swaps. The design review rows (doc/design_review.rst, R1 to R11, L1 to L9, S1
to S5, T1 to T5, C1 to C5 of the clock-tree revision and E1 to E8 of release
1.2) each name their test or run. Release 1.1 is signed off at both levels
(status above); runs/signoff.csv holds the figures that the record checks
hold within 2%. CI (`.ci/run`, which calls `make ci`) passed in a clean
clone of commit cb38af2 with an empty HOME and a wiped environment in 45.9
minutes at its defaults, its three chains side by side, beside an A1
sign-off run at 4 threads (run r43); the chains ran one after another
before, and CI of f33a389 passed in 110.6 minutes. The commits after
cb38af2 write the two patched copies' chains from one definition and change
documents.

The clock tree is built in the flow's pre-tree hook (specification, section
Clocks and resets): `clk_core`'s pin stands in the first right-eye ring
channel with a root buffer 3.7 um from it, clock gates are cloned by place,
every register sits one gate and one leaf below a trunk of equal levels, and
spare flops and macro clocks hang at the gates' depth. Global routing and
every stage before it repeat byte for byte at a pinned thread count (run r29).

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
such marker is checked again in a window centred on it). `flow/a1_timing.tcl`
then extracts the A1 database and times it in a session for each mode and
corner, as the sign-off does. The recipe fails on hold under +3 ps at any
corner, setup under +10 ps at the slow corner or under zero at the fast one,
register or macro clock pin slew over 57 ps at the typical corner, a loaded
net without parasitics, or an endpoint that nothing bounds, and it prints the
port registers' offsets from the mean clock arrival. `make
compare-base-layers` compares the two GDS below V1, and `make views-a1` writes
the A1 views.

Open, each with its figure in signoff/pending where a check judges it:

- Release 1.2 is not signed off and not tagged: the rtl check's `tool:` row,
  and no uninterrupted `make signoff SIGNOFF_ARGS=--release` of all three
  levels (status above).
- A1 has not been laid out on run r44's change, so A1's layout, its own
  checks and its sign-off are those of run r42's change, whose check_layout
  failed its spare clocks item (mended in run r44's placement).
- The change's setup margin rests on the final step's setup pass: in run r42
  the copied enable cone of `row_align`'s control gate read -56.8 ps at SS
  after routing and repair (an A0 register's QN reached across about 300 ps
  of wire through three x0.67 repeaters; A0's own cone met +101.7 ps), and
  five SLVT swaps brought it to +39.7 ps (run r44: -48.4 ps after repair,
  five swaps, +36.9 ps at sign-off). The ECO netlist step does not tap
  the nearest buffered copy of an A0 signal, as the A1 step does.
- A1 robustness: `make a1-layout` passed its route check at the third of its
  four attempts on run r42's change (end-of-line markers on M3 at
  `a1_drops_seen` beside `spare_regs_1` cells), two on run r41's and three in
  release run r36. Each attempt leaves spares out, so a database with more
  such markers could exhaust the attempts. The overflow bit takes all 30
  spare gates that a change may use, which leaves no spare gate for a hold
  fix in A1. A1's frozen M1 exceptions
  (`signoff/stereo_tracker_a1.frozen.toml`, written by `make a1-frozen` from
  the layout's list of new VIA12s, which `make a1-layout` compares with the
  committed table) hold run r42's 23 nets until the next A1 layout.
- CI took 45.9 minutes (commit cb38af2, run r43) against the aim of 20
  (within the 180-minute limit): each of its three chains runs the
  sign-off's function checks with mutants (12 to 20 minutes each) after its
  own benches, and the longest chain sets the time. The patched chains now
  also synthesize their copy and run the lockstep check (about 4 and 5
  minutes here); CI with them has not been timed.
- The frame-start test runs one seed in each bench run (seeds 2 to 13 of
  the `reset_status` run with `+start_case`, run by hand on release 1.2's
  copy in run r43 at two and at four lanes, passed all three steps, with
  core resets of 2 to 10 cycles); its second step (a core reset after an
  abandon) has not been seen failing on its own, since release 1.1's RTL
  stops at the error limit in the first step. A camera
  that does not hold a beat with `tuser` until it is taken (AXI4-Stream asks
  it to) can let one eye's frame start be taken while the other's is
  withdrawn; the block then keeps that beat in its port register, and a core
  reset there loses it (by reasoning, not simulated).
- The change's placement step lists 22 CRC flops up to 36.2 ps after the
  flops around them, over the tree's 30 ps target (the free-running leaves
  near the egress stand far apart); the step fails only outside release
  1.1's own range of arrivals. The routing step meets DRT-1231 on the same
  start pin (`u_census_ring_l.captured_4[39]/D`) in every trial and routes
  the first pass twice.
- The ECO keeps no old `STATUS` select and clear gates by name, as the plan
  says: it copies the `STATUS` next state and the read decode whole, A1 finds
  its nets among the copies, and the old gates, which would drive nothing,
  are removed (design review E8).
- The tree, built by structure, misses the plan's targets (check_layout,
  signoff/pending): on release run r36, clk_core skew 135.2 ps and insertion
  up to 429.9 ps (targets 30 and 300), clk_ahb skew 97.4 ps, no macro in the
  lead window of 30 to 36 ps, and 1,966 hold buffers against fewer than
  1,756 (run r42's change: 132.9 ps, 95.9 ps, 2,049 hold buffers). The
  remaining skew sits in the trunk's last level, whose wires differ in
  length, and the macro clock buffers are fed over long wires from their
  taps.
- `make signoff` ends with status 0 only when every failure that a part
  reports is listed in signoff/pending (check_layout prints listed misses as
  OPEN); with a scratch list that lacks the `clk_ahb` tree row, check_layout
  failed that item and ended with status 2 (on r36's database, not in a
  whole `make signoff`).
- Release 1.0's verdicts belong to the databases of runs r24 and r27, not to
  its build: a clean `make signoff` of its commit d90f81e ended in SIGNOFF
  FAIL at both levels on hold and clock slew missed by fractions of a
  picosecond (runs/README.rst).
- The ECO stage cannot add cells: a version that follows the ECO round
  (incremental global routing, wires destroyed only on changed nets) grew
  past 31 GB in detailed routing and was stopped (run r11).
- Mutant 94 of the mutants check (the engine's lost core reset of
  result_pending) survives: no output of the top differs by the reading in
  the specification's section on mutants, no bench case catches it, and a
  miter of the engine did not finish its induction.

Known weaknesses, found by reasoning or by the checks and not mended:

- The sign-off's bench is built without Verilator's assertions, so only
  `make bench-assertions` evaluates them, and one of them fails on mutant 94;
  the locked bench alone does not catch a fault in the engine's forward
  search that an assertion does.
- The engine relies on the queue holding a candidate's fields while it is
  offered, which the specification's front end section does not state. The
  reference model bounds the queue's fill near row ends (columns 1008 and
  above) with figures read from the RTL, not measured.
- The frame after an abandoned one tracks against the abandoned frame's
  features (as specified); the track ID counter wraps after 65,536 new IDs;
  track matching is first-come in record order, not a best pairing.
- Release 1.1's register port holds a transfer addressed during the register
  reset until the reset ends, which relies on a compliant interconnect, and
  can power up stalled on a single-slave layer (release 1.2 mends both).
- check_layout measures each macro's lead against the mean of all core
  flops, not of the flops that launch into it (the clock trace gives both).
- The views' shift-mode SDC holds `scan_en` at 1, and OpenSTA then passes no
  clock through the clock gates, so an integrator's OpenSTA leaves most
  registers unclocked in shift (the sign-off times them); the A1 timing step
  reads run-time copies of the sequential Liberty without the clock gates'
  condition for the same reason. The stand-alone view SDC files name the
  build folder they were written from (`VIEWS_RUN`), not a run number.
- The stage keys do not hash the tool binaries or the host, so two builds on
  different machines can differ without a key telling them apart. Rebuilds
  of A0 from the same inputs differed after global routing (runs r23 and
  r25); detailed routing after its first iteration, the ECO and the final
  stage were not repeated.
- The post-route ECO's summary after its swaps misreports setup (run r15
  printed -1,667 ps, where the sign-off's reading of the written database is
  the figure that counts). Its own timing read port-register arrivals about
  10 ps from the sign-off's (run r23), so its port margin of 35 ps rests on
  that one reading. Its hold aim of 10 ps rests on one input-port path of run
  r35 that it read 4.7 ps above the sign-off (on run r31 it read +3.1 ps
  where the sign-off read +1.61 ps), and in run r36 it read +8.0 ps after
  its swaps, short of that aim. In release run r36 hold at FF is
  +3.95 ps at sign-off and +3.64 ps in the A1 timing step, 0.95 and 0.64 ps
  above the aim of 3 ps, on a scan-in path.
- The fanout split's bounds (above 32 loads, in groups of 24) rest on one net
  of run r34, which read 334 ps of slew at FF with 41 loads. Global routing's
  slew margin of 30% rests on one scan hop of run r35 (285 ps estimated, 382
  ps extracted).
- The A1 overflow bit's core-reset rule is exact only for a core reset of at
  least eight `clk_core` cycles, and FRAMING_ERROR is still set after a core
  reset that clears a nonzero count.
- The A1 ECO's rule for a way out of a spare's pads looks only along the
  pin's own M2 track and 0.1 um of M3, leaves out 19 spare cells, and does
  not check pads on A0 cells; its reach, gate filter and hold rule are set
  from the r20 to r25 databases. When the A1 route check finds a marker on a
  net that A1 changed, the next attempt leaves out every spare that A1 took
  off that net, so a tie-low marker costs a whole spare group; how many
  attempts the spares can bear was not measured.
- The A1 router ends with one end-of-line keep-out marker against
  obstructions (r26, r27) that the check with every net drawn does not
  report; the route check drops a marker that check_drc reports in a 20 um
  window but not in a window centred on it (five same-net markers on
  `_051610_` in r26, where the wires overlap without a gap), and check_drc
  reports over a hundred markers on A0 in those windows that the sign-off
  does not count, so the check rests on the difference between A1 and A0. A
  kept net's minimum-area patches are left out of the router's view, and only
  the check judges other wires against them. No router-based check appears
  to apply corner spacing against special wires such as the power grid,
  which only the DRC deck's windows then judge; this was not checked further.
- Detailed routing of A0 takes 60 to 76 minutes at two lanes and peaks near
  33 GB, and the sign-off's routing check runs processes of about 9 GB each,
  so two sign-off runs beside other work can run out of memory (one of run
  r26's was stopped so).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/stereo_tracker.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, SymbiYosys with yosys-abc, Verilator 5, Icarus Verilog, KLayout's Python
module, GNU make, GNU patch (release 1.2 and A1 are patches on a copy) and Python 3 with NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs three chains side by side, one for each source: release 1.1's files,
release 1.2's patched copy (`make eco1-sources`,
`signoff/stereo_tracker_eco1.toml`) and the A1 stepping's copy (`make
a1-sources`, `signoff/stereo_tracker_a1.toml`). Each chain runs the model's
self-checks, the four-state reset simulation in Icarus, the testbench on the
four-lane engine (`make bench-four-lanes`; for the patched copies with the
core resets while a frame start waits), the testbench with the RTL's
assertions enabled (`make bench-assertions`) and the sign-off command's lock,
design, bench, coverage and mutants checks. Release 1.1's chain runs the flow
through global placement, with the spare groups and the scan stitch that
follow it, beside its function checks, and on that database the early
sign-off run, the floorplan and scan check (without the items that need a
legal placement) and the scan shift simulation through every chain; the
goals wait for the whole run, which has the routed block's die area.
`CI_THREADS` (flow threads, 4) and `FUNCTION_JOBS` (cores of each function
check, 4) set its load; at the defaults it keeps about 16 threads busy.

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
(floorplan, layout, four-state reset, lockstep and scan shift) and `make
reset-x-eco1`. `make lockstep-eco1` and `make lockstep-a1` run the lockstep
check on the synthesized netlists, and `make a1-frozen` writes A1's
[frozen] table from the A1 layout's new VIA12s.
`make tree-image` draws one level of the routed clock tree (`TREE_LEVEL`, a
pattern of its drivers' names; by default the taps two levels below
clk_core's centre buffer) into build/flow/tree_level.png.

The whole sign-off, outside CI, runs every level in one piece:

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
changed A0. On this machine that takes about seven hours at 8 threads (A0 to
GDS about 2 hours, the change's routing about 1.5 hours, A1's layout about 1
hour and each sign-off run 1.5 to 2 hours at 6 threads); release 1.1's
target, without the change, took 2 hours 46 minutes in run r36. Release 1.2
has not run it in one piece (status above).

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
