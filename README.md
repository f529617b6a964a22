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

The picture is the placed block of run r04: macros dark, flops blue, other cells
grey, spare groups red, the thermal-sensor keep-out orange, pins green.

**Status: not signed off.** The RTL, the testbench and the flow through placement
are complete at full size. Clock tree, routing, GDS and the whole sign-off run
have not been made, so every layout, timing and decks check of the sign-off
command is open (signoff/pending). Figures below come from commit 3bbc447 (run r04, the CI run of that commit) unless
a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed (ideal clocks, placement parasitics, 5% derates, 30 ps uncertainty) | within 5% of 1.0 ns | WNS +6.7 ps, TNS 0 | r04 |
| Register clock, placed | 2.5 ns | WNS +496 ps | r04 |
| Candidate latency (dequeue to result) | at most 112 cycles | 93 | bench workload run |
| Lane cycles per candidate | at most 64 | 64 | bench workload run |
| Frame rate at 16,384 candidates and 204,800 beats | at least 120 fps | 446 fps (beat 4.39 cycles, candidate 82 cycles) | bench workload run |
| Standard cells | about 51,000 | 73,558 synthesized; 74,772 placed (taps aside) | r01, r04 |
| Outline | 1.4:1, 46% utilization | 356.94 x 255.96 um (1.3945); 44% placed, 46% planned with tree and hold cells | r04 |
| Pin edges, keep-out, macro orientation, routing layers M2-M7 | as specified | pass (check_floorplan) | r04 |
| SLVT share | at most 35% of cells | 0% (no SLVT cell yet) | r04 |
| Spare cells | about 2%, every cell within 25 um of a group | 108 groups, 1,512 cells, 2.02%; farthest cell 19.65 um | r04 |
| Scan | 8 chains, 0-6 on clk_core within 5%, 7 on clk_ahb | 2,307 to 2,310 flops on chains 0-6 (0.13%), 433 on chain 7; every chain shifts in simulation | r04 |
| Static IR drop | 2% per rail | not run | |
| Setup and hold at every corner and mode, DRC, LVS | sign-off command | not run | |

Timing and power figures that rest on the fakeram macros use their typical-only
views, so they are estimates.

## What is closed and what is open

Closed: the specification and interface specification (doc/), the bit-exact
reference model and its cases (model/, tests/cases/), the full RTL at four
lanes (rtl/), the self-checking testbench with twelve runs (tb/), constraints for
the func and shift modes (constraints/), and the flow through placement (flow/)
with spare groups and eight stitched scan chains. The sign-off command's lock,
design, bench, coverage, mutants and goals checks pass.

Open: clock tree, hold repair, routing, GDS and the hand-off views; the whole
sign-off run; static IR drop; the layout checks that need a tree
(flow/check_layout.py); RTL freeze. A trial of the stock clock tree (run r06)
kept setup but left 206 ps of skew among the core flops and needed 12,737 hold
buffers against the 4,000 budgeted, so the clock tree of the project's own,
with the macro clock pins ahead of the flop leaves, is the next work. The
register file is placed north of the lane band rather than in its planned
zone, so only 199 of its 429 registers lie within 25 um of a ``clk_ahb``
spare group. Each open sign-off item stands in
signoff/pending with its reason. The locked limits plan 102,000 cells, which
is the requirements' 51,000 for each of the SoC's two blocks added together;
that row stands in signoff/pending too.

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
floorplan and scan check, and the scan shift simulation through every chain. On
this machine it takes about 32 minutes.

Other targets: `make synth`, `make floorplan`, `make place` (each stage reruns
only when the content of its inputs changes), `make image`,
`make check-floorplan`, `make check-layout`, `make scan-shift`, `make reset-x`,
`make test-model`. `python3 model/make_cases.py` writes the bench cases again.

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
