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

The picture is the routed two-lane block of run r20, as the flow's final
report draws it (scaled down with ImageMagick): macros pale green, cells and
their wiring between them, M4 to M7 wires in blue and red. runs/placed.png
shows the same placement (run r19's) drawn by `make image`.

**Status: not signed off.** Run r20 (flow of commit 1aeaf6e on the RTL of
21d3a7c, built from an empty folder, with the ECO of commit adc8414) is the
latest routed block. The whole sign-off run on it ended in SIGNOFF FAIL with
27 checks passed: ir stopped with an error because the committed supply
feed points were those of r16's wider die (one VDD point off its strap), and
clocks stayed open under its pending row. With the feed points written again
from r20's grid (commit e9ad46f), a run of ir alone passed. Every other check
passed, among them slack (setup and hold at every corner and mode),
electrical, drc, lvs, routing, equiv, gatesim, rtl, mutants, coverage, bench,
power, goals and faults. What stands between the block and SIGNOFF PASS is
one clock pin at 122.2 ps of slew at the typical corner (limit 60),
`u_result_egress.sent`, which the port-register pass hung on an inner tree
net to bring its skew within budget; no whole run has yet judged the new
feed points together with the rest. The clock tree's
skew, insertion and macro lead stay far from the plan's targets
(check_layout). On run r20's database the A1 layout ECO routes 1,740 um of
new wire clean with a GDS identical to A0 below V1, and the A1 items frozen,
lvs, electrical and slack pass (runs/r20_a1_electrical.rst); the rest of the A1
configuration has not been run on that layout. Neither stepping is signed off
and release 1.0 is not made.

**RTL freeze** is declared again at two lanes. Runs r15 and r16 synthesized
the RTL of commit e27db76: 63,039 cells with 14,021 flops, and an outline of
349.704 x 251.640 um (88,000 um2 of die) at 46% with the growth that run r11
measured. Commit 21d3a7c then rewrote one statement of the disparity engine
(the search window's alignment) because Icarus 13 aborts on it; the sign-off
command's equivalence check proved that RTL equal to r16's netlist. A clean
build of 21d3a7c synthesizes 62,445 cells and gives a die of
349.434 x 251.640 um (87,932 um2, CI run of that commit). No RTL has changed
since.

## Targets and results

Figures come from run r20 (runs/r20_chain_ends_and_port_registers.rst: flow
at commit 1aeaf6e on r19's placement of the RTL of 21d3a7c, ECO and final
stage at adc8414, sign-off and own checks from the checkout of fe4fea2, ir
alone at e9ad46f) where a row names r20, from run r19
(runs/r19_leaf_span_and_spares.rst) where it names r19, and from run r16
(runs/r16_two_lane_signoff_pass.rst) where it names r16. Timing and power figures
that rest on the fakeram macros use their typical-only views, so they are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at every corner and mode, routed and extracted | 1.0 ns | met: +21.9 ps func at SS (res_tready to res_tdata), +128.2 ps TT, +185.9 ps FF; shift +719.6 ps at SS | r20 |
| Hold at every corner and mode | 0 | met: +0.19 ps at FF (feature tracker), +6.4 ps at TT, +10.1 ps at SS, after the ECO's clock buffer swaps (three feature tables, two capture leaves) and 79 swaps in all | r20 |
| Hold buffers | about 4,000 budgeted | 3,006 after the tree and 204 at global routing | r20 |
| Global routing overflow | none | 0 (807,546 um) | r20 |
| Detailed routing and DRC | clean | 0 router violations, 673,566 um of wire; the sign-off's DRC deck (258 rules), routing and LVS pass | r20 |
| Standard cells | about 51,000 (the lock's ceiling is 102,000) | 62,445 synthesized at two lanes from the RTL of 21d3a7c (63,039 from e27db76 in r16; 76,939 at four lanes) | r19 |
| Outline | 1.4:1, 46% utilization; die 86,500 to 91,700 um2 | core 342.954 x 245.160 um, die 349.434 x 251.640 um (87,932 um2); 46.07% routed | r20 |
| Pin edges, keep-out, macro orientation, routing layers M2-M7 | as specified | pass (check_floorplan, 22 of 22) | r20 |
| SLVT share | at most 35% of cells | 0.22% | r19 |
| Spare cells | about 2%, every cell within 25 um of a group | 94 groups, 1,316 cells, 1.92%; farthest cell 23.59 um; 4 groups with both flops on clk_ahb within 25 um of the register file | r19, r20 |
| Scan | 8 chains, 0-6 on clk_core within 5%, 7 on clk_ahb | 1,965 to 1,966 flops on chains 0-6, 452 on chain 7; every chain shifts in simulation of the routed netlist | r20 |
| Clock slew and port-register skew | 60 ps, 50 ps | slew: one pin at 122.2 ps at TT (u_result_egress.sent, open); port registers within 50 ps in every corner | r20 |
| Clock tree | 30 ps skew, 300 ps insertion (the plan's targets) | clk_core 140.9 ps skew, insertion 368.5 to 509.4 ps; clk_ahb 87.1 ps skew; 13 of 23 macros do not lead their flops | r20 |
| Power | | 128.4 mW at the typical corner over the workload run (estimate) | r20 |
| Static IR drop | 2% per rail, grid designed for 1.5% | 1.34% VDD at clkbuf_leaf_11_clk_core, 0.99% VSS at the typical corner (estimate; ir alone, with the feed points of e9ad46f) | r20 |
| Lanes | 2 to 4 | 2 (4 also simulated) | r20 bench |
| Candidate latency (dequeue to result) | at most 256 / lanes + 48 cycles (176 at two lanes) | 155, 27 beyond the lanes' 128 (93 at four lanes) | r20 bench |
| Lane cycles per candidate | lane cycles x lanes at most 256 | 128 x 2 = 256 (64 at four lanes) | r20 bench |
| Frame rate at 16,384 candidates and 204,800 beats | at least 120 fps | 261.7 fps (beat 7.06 cycles, candidate 145 cycles) | r20 bench |
| A1 stepping: at most 30 spare gates a change, GDS identical below V1 | | tie rule 0 gates and two spare tie-lows; overflow bit 30 gates and 9 spare flops 16 to 165 um from the register file; 70 nets routed (1,739 um) with 0 violations and no router VIA12; GDS identical on the 20 layers below V1; A1 frozen, lvs, electrical and slack pass (worst slew 320 ps at SS and worst hold +0.2 ps at FF, both on A0 paths) | r20 database |

## What is closed and what is open

Closed: the specification and interface specification (doc/), the bit-exact
reference model and its cases (model/, tests/cases/), the RTL with `LANES` as
a parameter of the engine, built at two lanes and simulated at four (rtl/),
the self-checking testbench with sixteen runs (tb/), constraints for the func
and shift modes (constraints/), and the flow from RTL to GDS and the hand-off
views (flow/, `make views`) with spare groups, eight stitched scan chains with
port buffers, a clock tree of the project's own with leaf span, leaf slew
and port-register passes, a power grid with straps of its own in every narrow
macro channel, bounded timing repair at global routing and a post-route ECO
by threshold-voltage swaps (data paths, and the clock buffers of macros and
flops with hold misses). The design review rows (doc/design_review.rst,
R1 to R11, L1 to L9, S1 to S5, T1 to T5) each name their test or run. In run
r16 the sign-off command passed lock, size, structure, placement, design,
grid, equiv, crossings, coverage (99.44% lines, 99.07% branches), bench,
parasitics, corners, lvs, macros, exceptions, constrained, sdc, power,
routing, gatesim, rtl, mutants (29 of 30), drc and goals, and every slack,
electrical and ir item of the design. In run r20, with the ECO of commit
adc8414, it passed 27 checks (the list above with faults, and without ir,
which passed in a run of its own), and runs/signoff.csv holds its figures. Of the project's own
checks on r20, check_floorplan (22 of 22), the four-state reset simulation
(18 of 18) and the scan shift simulation of the routed netlist (10 of 10)
pass. CI (`.ci/run`, which calls `make ci`) passed in a clean clone of commit
5af6c63 with an empty HOME in 19.1 minutes, at its defaults of 8 flow threads
and 6 function jobs, beside the first stages of run r23.

The A1 stepping: its RTL, specification, model and bench changes are patches
in eco/ that `make a1-sources` applies to a copy; the A1 sign-off
configuration (signoff/stereo_tracker_a1.toml) passed design, bench (16
runs), coverage and mutants on that copy. `make a1-layout` maps both changes
onto spare cells by query and routes only the changed nets with every other
net held; `make compare-base-layers` compares the two GDS below V1, and
`make views-a1` writes the A1 views. On run r16's database the route of the
75 changed nets is clean, the router adds no VIA12, the two GDS are identical
below V1, and the A1 configuration passes frozen, lvs, equiv, design, bench,
coverage, size, structure, crossings, placement, parasitics, corners, power,
exceptions, constrained, sdc, grid, ir and macros. Its clocks check fails on
A0's clock slew (94.5 ps on 23 pins).

Open, each with its figure in signoff/pending:

- Clock slew: one clock pin, u_result_egress.sent, at 122.2 ps at the
  typical corner in run r20 (limit 60). The port-register pass hung it on an
  inner tree net by a stub of about 17 um to bring its skew within budget,
  and judges arrival only.
- A whole sign-off run with the feed points of commit e9ad46f: not made
  (ir passed alone with them; the whole run before them stopped on ir).
- The clock tree against the plan: clk_core skew 140.9 ps and insertion up
  to 509 ps (targets 30 and 300), clk_ahb skew 87.1 ps, and 13 of 23 macros
  not leading their flops, so hold into the macros rests on hold buffers and
  on the ECO's clock buffer swaps (three feature tables in r20).
- The A1 stepping has no whole sign-off run. On run r20's database
  `make a1-layout` uses all but 5 spare cells (a gate is reached on its kept
  tie-low VIA12s and a new VIA12 on its output, a flop at D), joins each new
  load on an A0 net to the nearest buffered copy of its signal, and places the
  spares against each driver's reach and the clock skew to their launching
  registers. Frozen, lvs, electrical and slack then pass; clocks and the other
  A1 items have not been judged on that layout. The overflow change still uses
  30 of its 30 gates.
- The ECO stage cannot add cells yet: a version that follows the ECO round
  (incremental global routing, wires destroyed only on changed nets) grew
  past 31 GB in detailed routing on run r11's database and was stopped.

Known weaknesses, found by reasoning or by the checks and not mended: RTL
assertions can fire in the two cycles after power-up from an all-ones start,
before the synchronized reset acts; the reference model bounds the queue's
fill near row ends (columns 1008 and above) with figures read from the RTL,
not measured; the frame after an abandoned one tracks against the abandoned
frame's features (as specified); the track ID counter wraps after 65,536 new
IDs; track matching is first-come in record order, not a best pairing; the
register port's hold and ERROR continuation rely on a compliant interconnect;
check_layout reads the clock tree from the final SPEF, one extraction for
both corners. The mutants check on the two-lane RTL leaves three survivors
(29 of 30 and 18 of 20 caught): `make mutant-proofs` proves two of them
equivalent (the census write enable stuck at 1 and the settle counter's bit 2
inverted), and the engine's lost reset on result_pending is argued
equivalent and not proved. The ECO stage's summary after its swaps misreports
setup (run r15 printed -1,667 ps, where the sign-off read of the written
database is the figure that counts). The A1 overflow bit's core-reset rule is
exact only for a core reset of at least eight `clk_core` cycles, and
FRAMING_ERROR is still set after a core reset that clears a nonzero count.
Detailed routing takes 60 to 76 minutes at two lanes, against 61 at four, with
the denser grid, and peaks near 33 GB, so nothing else large may run beside
it (run r20's first route was killed for memory). The port-register pass's
stub for a late register judges arrival and not slew, which gave r20's one
slow clock pin. A 91-load net read 337 ps of slew at the fast corner in run
r19 where the placement estimate read about 160 ps; r20's routing of the same
placement passed. The far-register step of the port-register pass repeats
the reach loop of its main pass.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/stereo_tracker.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, SymbiYosys with yosys-abc, Verilator 5, Icarus Verilog, KLayout's Python
module, GNU make and Python 3 with NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-checks, the four-state reset simulation in Icarus, the
testbench on the four-lane engine (`make bench-four-lanes`), and the sign-off command's lock, design,
bench, coverage and mutants checks beside the flow through global placement
with the spare groups and the scan stitch that follow it. On that database it then runs the early sign-off run, the
floorplan and scan check (without the items that need a legal placement) and
the scan shift simulation through every chain. The goals wait for the whole
run, which has the routed block's die area.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final` (each stage reruns only
when the content of its inputs changes), `make views` (GDS, netlist, SPEF,
LEF, slow and fast Liberty and SDC in build/views), `make image`,
`make check-floorplan` (`ROUTED=` adds the routed block's items, `GLOBAL=1`
takes a database before legalization), `make check-layout` (`LAYOUT_CHECKS=` picks items by
name, spaces written as '-'), `make scan-shift`, `make reset-x`, `make mutant-proofs` (the equivalence proofs of surviving mutants),
`make test-model`, `make ir-map` (drop maps of the last sign-off run),
`make sources` (the supply feed points of the sign-off
configuration, written again from the grid when the outline changes).
`python3 model/make_cases.py` writes the bench cases again.
For the A1 stepping: `make a1-sources` (the patched copy in build/a1/src),
`make a1-cases` (the A1 cases, written into eco/tie_cases.patch),
`make a1-synth`, `make a1-layout` (the spare-cell ECO on the A0 database),
`make views-a1` (the A1 views in build/a1/views) and
`make compare-base-layers` (the two GDS below V1).

The whole sign-off, outside CI, took about two and three quarter hours on 8
threads in run r16 (detailed routing 76 minutes, the sign-off command 38):

    make signoff                        # SIGNOFF_ARGS=--record renews runs/signoff.csv

It checks the committed feed points against the grid, builds the block to
GDS and the views, runs the project's own checks (floorplan, layout, reset
four-state and scan shift on the routed netlist) and then
`signoff run signoff/stereo_tracker.toml` with every check. A1 follows on
A0's routed database: the patched RTL's netlist (`make a1-synth`), the
spare-cell ECO (`make a1-layout`), its views (`make views-a1`), the
comparison below V1 (`make compare-base-layers`) and
`signoff run signoff/stereo_tracker_a1.toml`. No run of the whole target
from a clean checkout has been made since A1 was added to it.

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
