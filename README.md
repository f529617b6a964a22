# stereo_tracker

`stereo_tracker` is the stereo feature triangulation tracker of a visual-inertial
headset SoC: a flat ASAP7 block that takes two rectified 8-bit camera streams on
AXI4-Stream, finds FAST-style corners in the left image, matches each against the
right image by 5x5 census Hamming cost over 128 disparities with a right-to-left
consistency check, triangulates it to a 16-bit fixed-point 3D point, and tracks the
best feature of each grid cell from frame to frame. Results leave as 128-bit
AXI4-Stream records; an AHB-Lite slave carries calibration and status. It is built
at four disparity lanes with 23 fakeram macros, for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![placed layout](runs/placed.png)

The picture is the block of run r09 after the clock tree: macros dark, flops
blue, other cells grey, spare groups red, the thermal-sensor keep-out orange,
pins green. The logic gathers in the middle of the core around the lane band.

**Status: not signed off.** The RTL, the testbench and the flow to GDS are
complete at full size, with a clock tree of the project's own. The first
whole pass (`make signoff` from a clean checkout of commit 80c0d80, run r09)
reached detailed routing, which was stopped at 80% of its first pass with
16,745 violations after 60 minutes, so no routed database, GDS or sign-off
verdict exists yet and every layout,
timing and decks check of the sign-off command stays open in
signoff/pending. Figures below come from run r09 (commit 80c0d80) unless a
row names another run.

**RTL freeze** is declared at commit 7a57221. Run r09 called for one more RTL
change, which that commit makes: the candidate queue's 128 entries sit behind
eight group clock gates instead of one gate each, so that clock nets can stay
on M4 to M7, where the tree is estimated (run r10). At that commit the scan
netlist (after the SDFH swap, before taps) has 76,939 cells and 39,874 um2 of
design area, of which the macros take 27,387 um2, and the outline that 46%
utilization gives at 1.4:1, with the planned tree, hold and spare cells, is
358.51 x 255.96 um. Later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed (ideal clocks, placement parasitics, 5% derates, 30 ps uncertainty) | within 5% of 1.0 ns | WNS +23.8 ps, TNS 0 | r09 |
| Core clock at SS after the tree (placement parasitics) | 1.0 ns | setup +3.6 ps, hold +5.5 ps after repair | r09 |
| Core clock at SS, global routing (no repair there) | 1.0 ns | setup WNS -74.4 ps, TNS -721 ps; hold -40.2 ps (r09). At RTL freeze: setup -25.5 ps, hold -6.6 ps (r10) | r09, r10 |
| Hold buffers | about 4,000 budgeted | 3,778 cells added by hold repair after the tree (2,554 at RTL freeze) | r09, r10 |
| Global routing overflow | none | 0 (888,610 um of wire); 0 at RTL freeze with clock nets on M4 to M7 | r09, r10 |
| Candidate latency (dequeue to result) | at most 112 cycles | 93 | bench workload run |
| Lane cycles per candidate | at most 64 | 64 | bench workload run |
| Frame rate at 16,384 candidates and 204,800 beats | at least 120 fps | 446 fps (beat 4.39 cycles, candidate 82 cycles) | bench workload run |
| Standard cells | about 51,000 | 73,460 synthesized (76,939 at RTL freeze) | r09, r10 |
| Outline | 1.4:1, 46% utilization | 356.83 x 253.80 um (1.406), 44% placed, 45% after the tree (r09); 358.51 x 255.96 um at RTL freeze (r10) | r09, r10 |
| Pin edges, keep-out, macro orientation, routing layers M2-M7 | as specified | pass (check_floorplan, 20 of 20) | r07 |
| SLVT share | at most 35% of cells | 0.21% after the tree | r08 |
| Spare cells | about 2%, every cell within 25 um of a group | 108 groups, 1,512 cells, 1.88% after the tree; farthest cell 19.61 um | r08 |
| Scan | 8 chains, 0-6 on clk_core within 5%, 7 on clk_ahb | 2,308 to 2,309 flops on chains 0-6 after restitching by leaf, 434 on chain 7; every chain shifts in simulation of the placed netlist | r07, r09 |
| Clock tree | 30 ps skew, 300 ps insertion (the plan's targets) | clk_core 311 ps setup skew, insertion up to 602 ps at global routing | r09 |
| Static IR drop | 2% per rail | not run | |
| Setup and hold at every corner and mode, DRC, LVS | sign-off command | not run | |

Timing and power figures that rest on the fakeram macros use their typical-only
views, so they are estimates.

## What is closed and what is open

Closed: the specification and interface specification (doc/), the bit-exact
reference model and its cases (model/, tests/cases/), the full RTL at four
lanes (rtl/), the self-checking testbench with twelve runs (tb/), constraints for
the func and shift modes (constraints/), and the flow through global routing
(flow/) with spare groups, eight stitched scan chains and a clock tree of the
project's own with the macro clock pins hung after the tree. The stages after
it (detailed routing, post-route timing repair, fill, final report, GDS) and the hand-off views
(`make views`) are written but have not completed a run.
The cases of the second review of the plan (doc/design_review.rst, S1 to S5)
each have a directed test, and the four that failed on the design were fixed.
On the frozen RTL the sign-off command's design, bench, coverage (99.05% of
lines, 98.61% of branches), mutants (29 of 30, control 17 of 20) and goals
checks pass, and so does gate simulation of the synthesized netlist (12 runs
from every start); the early run on its placement passes too.

Open: detailed routing, the GDS and the views; the whole sign-off run and its
verdict. In run r09 detailed routing slowed in the middle of the core, where
placement packs the lane band and the queue at its 0.60 target density while
the corners stay nearly empty (the picture above), and its first pass still
had 16,745 violations at 80%. Also open: a run of the post-route timing
repair on the block; the macro clock lead (15 of 23 macros do not lead their flops,
run r08); clock skew and insertion against the plan's targets; static IR drop;
a whole pass of the frozen RTL. The register
file is placed north of the lane band rather than in its planned zone. Each
open sign-off item stands in signoff/pending with its reason. The locked
limits plan 102,000 cells, which is the requirements' 51,000 for each of the
SoC's two blocks added together; that stands in signoff/pending as an own row.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/stereo_tracker.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's Python
module, GNU make and Python 3 with NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-checks, the four-state reset simulation in Icarus, the
sign-off command's lock, design, bench, coverage, mutants and goals checks beside
the flow through placement, the early sign-off run on the placed database, the
floorplan and scan check, and the scan shift simulation through every chain.
CI took 44 minutes for the previous landing, when placement still ran at the
0.60 target density.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final` (each stage reruns only
when the content of its inputs changes), `make views` (GDS, netlist, SPEF,
LEF, slow and fast Liberty and SDC in build/views), `make image`,
`make check-floorplan`, `make check-layout` (`LAYOUT_CHECKS=` picks items by
name, spaces written as '-'), `make scan-shift`, `make reset-x`,
`make test-model`, `make sources` (the supply feed points of the sign-off
configuration, written again from the grid when the outline changes).
`python3 model/make_cases.py` writes the bench cases again.

The whole sign-off, outside CI, took about two and a half hours on 8 threads
in run r11, of which detailed routing took one:

    make signoff                        # SIGNOFF_ARGS=--record renews runs/signoff.csv

It checks the committed feed points against the grid, builds the block to
GDS and the views, runs the project's own checks (floorplan, layout, reset
four-state and scan shift on the routed netlist) and then
`signoff run signoff/stereo_tracker.toml` with every check.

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
