BUILD ?= build/flow
PYTHON_EXE ?= python3
export NUM_CORES ?= 8
# the ORFS flow, which the project's checks read from the environment too
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci-base ci-eco1 ci-a1 a1-frozen a1-frozen-check lockstep-eco1 lockstep-a1 eco1-frozen eco1-frozen-check eco1-image eco1-cases function-eco1 test-model-eco1 eco1-sources eco1-synth eco1-netlist eco1-first-check eco1-layout reset-x-eco1 views-eco1 own-checks-eco1 function-a1 test-model-a1 reset-x-a1 own-checks-a1 a1-sources a1-cases a1-synth a1-layout a1-timing views-a1 compare-base-layers synth floorplan global-place place cts grt route eco final image clean-flow tree-image ci test-model function early check-floorplan check-layout clock-trace scan-shift reset-x mutant-proofs bench-four-lanes bench-assertions views write-views check-views-sdc sources check-sources own-checks signoff ir-map ir-placed power-groups

synth:
	flow/stage.py synth --build $(BUILD)

floorplan: synth
	flow/stage.py floorplan --build $(BUILD)

global-place: floorplan
	flow/stage.py global_place --build $(BUILD)

place: global-place
	flow/stage.py place --build $(BUILD)

cts: place
	flow/stage.py cts --build $(BUILD)

grt: cts
	flow/stage.py grt --build $(BUILD)

route: grt
	flow/stage.py route --build $(BUILD)

eco: route
	flow/stage.py eco --build $(BUILD)

final: eco
	flow/stage.py final --build $(BUILD)

image: place
	IMAGE_DATABASE=$(BUILD)/results/3_place.odb IMAGE_BOXES=$(BUILD)/objects/place_boxes.txt \
	  openroad -no_init -threads 1 -exit flow/layout_image.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/objects/place_boxes.txt $(BUILD)/place.png

# one level of the routed clock tree: TREE_LEVEL is a pattern of its drivers' names,
# by default the taps of clk_core's trunk two levels below its centre buffer
TREE_LEVEL ?= clk_core_trunk_[0-9]+_[0-9]+
tree-image:
	IMAGE_DATABASE=$(BUILD)/results/6_final.odb IMAGE_BOXES=$(BUILD)/objects/tree_boxes.txt IMAGE_TREE='$(TREE_LEVEL)' \
	  openroad -no_init -threads 1 -exit flow/layout_image.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/objects/tree_boxes.txt $(BUILD)/tree_level.png

clean-flow:
	rm -rf $(BUILD)

# checks of the placed design and of the function
CI_OUT ?= build/ci
PLACED ?= $(BUILD)/results/3_place.odb
SCAN_DATABASE ?= $(PLACED)
CI_THREADS ?= 4
FUNCTION_JOBS ?= 4

test-model:
	$(PYTHON_EXE) model/test_model.py

function:
	signoff run signoff/stereo_tracker.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(CI_OUT)/function

# the same checks of release 1.2's patched copy (make eco1-sources)
function-eco1:
	signoff run signoff/stereo_tracker_eco1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(CI_OUT)/function-eco1

test-model-eco1:
	$(PYTHON_EXE) $(ECO1_SRC)/model/test_model.py

# and of the A1 stepping's copy (make a1-sources)
function-a1:
	signoff run signoff/stereo_tracker_a1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(CI_OUT)/function-a1

test-model-a1:
	$(PYTHON_EXE) $(A1_SRC)/model/test_model.py

early:
	signoff run signoff/stereo_tracker.toml --early $(PLACED) -j $(CI_THREADS) --out $(CI_OUT)/early

# ROUTED adds the items of the routed block, GLOBAL=1 leaves out those of a legal placement
check-floorplan:
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py --placed $(PLACED) \
	  $(if $(ROUTED),--routed $(ROUTED)) $(if $(GLOBAL),--global) $(if $(FINISHED),--finished)

# PENDING names the list of open items, whose check_layout rows print as OPEN
PENDING ?= signoff/pending
check-layout:
	openroad -python -no_splash -no_init -threads 1 flow/check_layout.py --odb $(BUILD)/results/6_final.odb --spef $(BUILD)/results/6_final.spef \
	  --pending $(PENDING) $(if $(LAYOUT_CHECKS),--only $(LAYOUT_CHECKS))

# the clock tree stage by stage on the routed block
TRACE_ODB ?= $(BUILD)/results/6_final.odb
TRACE_SPEF ?= $(BUILD)/results/6_final.spef
clock-trace:
	TRACE_ODB=$(TRACE_ODB) TRACE_SPEF=$(TRACE_SPEF) openroad -no_init -no_splash -threads 2 -exit flow/clock_trace.tcl

scan-shift:
	openroad -python -no_init -exit tests/scan_shift.py --database $(SCAN_DATABASE)

reset-x:
	$(PYTHON_EXE) tests/reset_x.py

# surviving mutants of the sign-off command, each proved equivalent to the RTL
mutant-proofs:
	$(PYTHON_EXE) tests/mutant_equivalence/prove.py $(MUTANT_CASES)

# The sign-off bench runs the top's default of two lanes. The four-lane engine runs
# the same bench and cases from a copy of the top whose LANES default is 4, because
# Verilator sets parameters of the bench's top module only.
FOUR_LANES ?= build/four_lanes
# BENCH_ROOT holds the bench, the cell models and the cases, BENCH_DESIGN names the RTL
BENCH_ROOT ?= .
BENCH_DESIGN ?= design.json
CASES = $(BENCH_ROOT)/tests/cases
FOUR_LANES_RUNS = "+test=workload +case=$(CASES)/workload" \
  "+test=plain +case=$(CASES)/ties +then=$(CASES)/edges" \
  "+test=backpressure +case=$(CASES)/random_dots +gaps=20"
# runs of a later release's tests, which the base bench does not have
FOUR_LANES_MORE ?=
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')

bench-four-lanes:
	rm -rf $(FOUR_LANES) && mkdir -p $(FOUR_LANES)
	sed 's/parameter int LANES = 2$$/parameter int LANES = 4/' $(BENCH_ROOT)/rtl/stereo_tracker.sv > $(FOUR_LANES)/stereo_tracker.sv
	grep -q 'parameter int LANES = 4$$' $(FOUR_LANES)/stereo_tracker.sv
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -O1 -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style --top-module stereo_tracker_tb --Mdir $(FOUR_LANES)/obj -o bench \
	  $(BENCH_ROOT)/tb/models/*.sv $(filter-out %rtl/stereo_tracker.sv,$(DESIGN_FILES)) $(FOUR_LANES)/stereo_tracker.sv \
	  $(BENCH_ROOT)/tb/stereo_tracker_tb.sv > $(FOUR_LANES)/build.log 2>&1 || { tail -20 $(FOUR_LANES)/build.log; exit 1; }
	status=0; index=0; \
	for run in $(FOUR_LANES_RUNS) $(FOUR_LANES_MORE); do \
	  index=$$((index + 1)); \
	  $(FOUR_LANES)/obj/bench $$run +period_ns=1.0 > $(FOUR_LANES)/run$$index.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FOUR_LANES)/run$$index.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS" || status=1; \
	done; \
	grep '^FIGURE' $(FOUR_LANES)/run1.log; \
	grep -q '^FIGURE lanes 4$$' $(FOUR_LANES)/run1.log || { echo "FAIL four lanes: the workload run did not report 4 lanes"; status=1; }; \
	exit $$status

# the RTL's assertions, which the sign-off bench leaves out, on every bench run and on the
# four-lane runs, each from Verilator's zeros, from all ones and from a random start
ASSERTIONS ?= build/bench_assertions
ASSERTION_JOBS ?= 4

bench-assertions:
	$(PYTHON_EXE) tests/bench_assertions.py --build $(ASSERTIONS) --jobs $(ASSERTION_JOBS) --design $(BENCH_DESIGN) \
	  --sources $(BENCH_ROOT) --four-lanes $(FOUR_LANES_RUNS)

# the test command: three chains side by side, one for each source (release 1.1, release
# 1.2's patched copy, A1's patched copy), each with its model, four-state reset, four-lane and
# assertion benches and the sign-off's function checks; release 1.1's runs the flow through
# global placement, spares and scan stitch beside its function checks, then the placed checks
CI_PLACED = $(BUILD)/results/3_3_place_gp.odb

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-eco1 > $(CI_OUT)/ci-eco1.log 2>&1 & eco1_job=$$!; \
	  $(MAKE) --no-print-directory ci-a1 > $(CI_OUT)/ci-a1.log 2>&1 & a1_job=$$!; \
	  $(MAKE) --no-print-directory ci-base; base_status=$$?; \
	  wait $$eco1_job; eco1_status=$$?; wait $$a1_job; a1_status=$$?; \
	  echo "== release 1.2 chain (status $$eco1_status)"; cat $(CI_OUT)/ci-eco1.log; \
	  echo "== A1 chain (status $$a1_status)"; cat $(CI_OUT)/ci-a1.log; \
	  echo "ci: release 1.1 chain status $$base_status, release 1.2 $$eco1_status, A1 $$a1_status"; \
	  test $$base_status -eq 0 && test $$eco1_status -eq 0 && test $$a1_status -eq 0

ci-base:
	$(MAKE) test-model
	$(MAKE) reset-x
	$(MAKE) bench-four-lanes
	$(MAKE) bench-assertions
	$(MAKE) function > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	  $(MAKE) global-place NUM_CORES=$(CI_THREADS); place_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  cat $(CI_OUT)/function.log; \
	  test $$place_status -eq 0 && test $$function_status -eq 0
	$(MAKE) early PLACED=$(CI_PLACED)
	$(MAKE) check-floorplan PLACED=$(CI_PLACED) GLOBAL=1
	$(MAKE) scan-shift PLACED=$(CI_PLACED)

# one patched source's chain: $(1) the level (eco1, a1), $(2) the name of its bench settings
define level_ci
	$(MAKE) $(1)-sources
	$(MAKE) test-model-$(1)
	$(MAKE) reset-x-$(1)
	$(MAKE) bench-four-lanes $($(2))
	$(MAKE) bench-assertions $($(2))
	$(MAKE) function-$(1)
	$(MAKE) lockstep-$(1)
endef

ci-eco1:
	$(call level_ci,eco1,ECO1_BENCH)

ci-a1:
	$(call level_ci,a1,A1_BENCH)

ECO1_BENCH = BENCH_ROOT=$(ECO1_SRC) BENCH_DESIGN=designs/stereo_tracker_eco1.json FOUR_LANES=build/eco1/four_lanes \
  ASSERTIONS=build/eco1/bench_assertions FOUR_LANES_MORE='$(call START_RESETS,$(ECO1_SRC))'
A1_BENCH = BENCH_ROOT=$(A1_SRC) BENCH_DESIGN=designs/stereo_tracker_a1.json FOUR_LANES=build/a1/four_lanes \
  ASSERTIONS=build/a1/bench_assertions FOUR_LANES_MORE='$(call START_RESETS,$(A1_SRC))'
# core resets while a frame start waits, at four lanes too
START_RESETS = "+test=reset_status +case=$(1)/tests/cases/dropped +start_case=$(1)/tests/cases/borders"

# Release 1.2: the frame CRC as a change of the finished A0. Its sources are the frozen
# files with the patches of eco/ applied in order, and A1 applies its own on top.
ECO1_SRC ?= build/eco1/src
ECO1_SYNTH ?= build/eco1/synth
ECO1_FLOW ?= build/eco1/flow
ECO1_PATCHES = eco/frame_crc.patch eco/frame_crc_cases.patch eco/frame_crc_bench.patch eco/frame_start_keep.patch \
  eco/ahb_power_up.patch
ECO1_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/stereo_tracker_eco1.json"))["files"]))')
PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s

eco1-sources:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(A1_COPIED) $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  $(PATCH) -d $(ECO1_SRC) -i $(CURDIR)/$$patch || { echo "FAIL eco1-sources: $$patch does not apply"; exit 1; }; \
	done

# frame_crc_cases.patch holds the cases that the patched generator writes
ECO1_CASES = build/eco1/cases

eco1-cases:
	rm -rf $(ECO1_CASES) && mkdir -p $(ECO1_CASES)/old $(ECO1_CASES)/new
	cp -r $(A1_COPIED) $(ECO1_CASES)/new/
	find $(ECO1_CASES) -name __pycache__ -prune -exec rm -rf {} +
	$(PATCH) -d $(ECO1_CASES)/new -i $(CURDIR)/eco/frame_crc.patch
	mkdir -p $(ECO1_CASES)/old/tests && cp -r tests/cases $(ECO1_CASES)/old/tests/
	$(PYTHON_EXE) $(ECO1_CASES)/new/model/make_cases.py > $(ECO1_CASES)/make_cases.log
	echo "generated by make eco1-cases from the patched model/make_cases.py" > eco/frame_crc_cases.patch
	cd $(ECO1_CASES) && git diff --no-index --no-renames --no-prefix old/tests/cases new/tests/cases >> $(CURDIR)/eco/frame_crc_cases.patch; \
	  test $$? -eq 1

eco1-synth: eco1-sources
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_FILES))" flow/stage.py synth --build $(ECO1_SYNTH)

# the change on the finished A0 database, each step redone when its inputs' content changes
ECO1_STAGE = flow/eco1_stage.py --start $(BUILD)/results --synth $(ECO1_SYNTH)/results --flow $(ECO1_FLOW)

# The change reads the finished A0 in $(BUILD)/results, which make signoff builds first, and
# does not depend on the target final: a thread count other than the A0 build's would
# otherwise build A0 again. The netlist step hashes the A0 database, so a new A0 redoes it.
eco1-netlist: eco1-synth
	test -f $(BUILD)/results/6_final.odb || { echo "FAIL eco1-netlist: no finished A0 in $(BUILD)/results"; exit 1; }
	$(ECO1_STAGE) netlist

# the sign-off's equivalence and RTL checks on the first patched netlist, before anything is placed
ECO1_FIRST_OUT ?= build/signoff/stereo_tracker-eco1-netlist
eco1-first-check: eco1-netlist
	signoff run signoff/stereo_tracker_eco1.toml --only equiv,rtl -D eco1_odb=$(ECO1_FLOW)/eco/eco1_netlist.odb \
	  -j 8 --out $(ECO1_FIRST_OUT)

eco1-layout: eco1-first-check
	$(ECO1_STAGE) place
	$(ECO1_STAGE) route
	$(ECO1_STAGE) final
	$(MAKE) --no-print-directory eco1-frozen-check

# The [frozen] table of the change's sign-off lists the start gates that the netlist step
# removes, the new registers and the added leaf drivers. make eco1-frozen writes it from
# the change's own lists; eco1-layout fails when the committed table differs from them.
ECO1_FROZEN = $(PYTHON_EXE) flow/eco1_frozen.py --changes $(ECO1_FLOW)/eco/eco1_changes.json \
  --cells $(ECO1_FLOW)/results/eco1_cells.txt
eco1-frozen:
	$(ECO1_FROZEN) --out signoff/stereo_tracker_eco1.frozen.toml

eco1-frozen-check:
	$(ECO1_FROZEN) --out $(ECO1_FLOW)/eco1_frozen.toml
	cmp $(ECO1_FLOW)/eco1_frozen.toml signoff/stereo_tracker_eco1.frozen.toml || \
	  { echo "FAIL eco1-frozen-check: signoff/stereo_tracker_eco1.frozen.toml differs from the change's lists (make eco1-frozen)"; exit 1; }

# the change's new cells (red, leaf drivers magenta) over the start block's cells and macros
eco1-image:
	openroad -python -no_init -no_splash -exit flow/eco1_image.py --odb $(ECO1_FLOW)/results/eco1_place.odb \
	  --cells $(ECO1_FLOW)/results/eco1_cells.txt --out build/eco1/eco1_boxes.txt
	$(PYTHON_EXE) flow/layout_image.py build/eco1/eco1_boxes.txt build/eco1/eco1_placed.png --width 900

# the four-state reset of the changed RTL with its own bench copy
reset-x-eco1: eco1-sources
	$(PYTHON_EXE) tests/reset_x.py --design designs/stereo_tracker_eco1.json --sources $(ECO1_SRC) --build build/eco1/reset_x

views-eco1:
	$(MAKE) --no-print-directory write-views BUILD=$(ECO1_FLOW) VIEWS=build/eco1/views VIEWS_RUN=$(ECO1_FLOW)

# The RTL and a netlist of it in one simulation, every output compared at every clock edge.
# It stands in for the sign-off's rtl check, which cannot judge release 1.2 (signoff/pending).
LOCKSTEP_SEED ?= 1
LOCKSTEP = openroad -python -no_init -exit tests/rtl_lockstep.py --seed $(LOCKSTEP_SEED)

lockstep-eco1: eco1-synth
	$(LOCKSTEP) --design designs/stereo_tracker_eco1.json --odb $(ECO1_SYNTH)/results/1_synth.odb --build build/eco1/lockstep

lockstep-a1: a1-synth
	$(LOCKSTEP) --design designs/stereo_tracker_a1.json --odb $(A1_FLOW)/results/1_synth.odb --build build/a1/lockstep

# the own checks on a later level's database: $(1) the report folder, $(2) the database,
# which the floorplan check reads as finished (its utilization is the routed item's),
# $(3) the four-state reset of its sources, $(4) check_layout's build folder or nothing,
# $(5) the design file whose RTL the lockstep simulation runs beside the database's netlist
define level_own_checks
	mkdir -p $(1)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(2) ROUTED=$(2) FINISHED=1 > $(1)/check-floorplan.log 2>&1 || status=1; \
	tail -n 30 $(1)/check-floorplan.log; \
	$(if $(4),$(MAKE) --no-print-directory check-layout BUILD=$(4) > $(1)/check-layout.log 2>&1 || status=1; \
	tail -n 20 $(1)/check-layout.log;) \
	$(MAKE) --no-print-directory $(3) > $(1)/reset-x.log 2>&1 || status=1; \
	tail -n 20 $(1)/reset-x.log; \
	$(LOCKSTEP) --design $(5) --odb $(2) --build $(1)/lockstep > $(1)/lockstep.log 2>&1 || status=1; \
	tail -n 8 $(1)/lockstep.log; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(2) > $(1)/scan-shift.log 2>&1 || status=1; \
	tail -n 15 $(1)/scan-shift.log; \
	exit $$status
endef

# the changed database's; check_layout gives its figures after the change
ECO1_OWN_OUT ?= build/own-eco1
own-checks-eco1:
	$(call level_own_checks,$(ECO1_OWN_OUT),$(ECO1_FLOW)/results/6_final.odb,reset-x-eco1,$(ECO1_FLOW),designs/stereo_tracker_eco1.json)

# A1 stepping: the frozen sources with the patches of eco/ applied in order
A1_SRC ?= build/a1/src
A1_FLOW ?= build/a1/flow
A1_PATCHES = $(ECO1_PATCHES) eco/queue_overflow.patch eco/tie_break.patch eco/tie_cases.patch
A1_COPIED = rtl tb tests model doc

a1-sources:
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)
	cp -r $(A1_COPIED) $(A1_SRC)/
	find $(A1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(A1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(A1_SRC) -i $(CURDIR)/$$patch || \
	    { echo "FAIL a1-sources: $$patch does not apply"; exit 1; }; \
	done

# tie_cases.patch holds the cases that the patched generator writes, against those of the
# release 1.2 copy, so that it carries no file of release 1.2's own patches
A1_CASES = build/a1/cases

a1-cases:
	rm -rf $(A1_CASES) && mkdir -p $(A1_CASES)/old
	cp -r $(A1_COPIED) $(A1_CASES)/old/
	find $(A1_CASES) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(A1_CASES)/old -i $(CURDIR)/$$patch || exit 1; \
	done
	cp -r $(A1_CASES)/old $(A1_CASES)/new
	for patch in $(filter-out $(ECO1_PATCHES) eco/tie_cases.patch,$(A1_PATCHES)); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(A1_CASES)/new -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON_EXE) $(A1_CASES)/new/model/make_cases.py > $(A1_CASES)/make_cases.log
	echo "generated by make a1-cases from the patched model/make_cases.py" > eco/tie_cases.patch
	cd $(A1_CASES) && git diff --no-index --no-renames --no-prefix old/tests/cases new/tests/cases >> $(CURDIR)/eco/tie_cases.patch; test $$? -eq 1

# the four-state reset of the A1 sources with their own bench copy
reset-x-a1: a1-sources
	$(PYTHON_EXE) tests/reset_x.py --design designs/stereo_tracker_a1.json --sources $(A1_SRC) --build build/a1/reset_x

# the A1 database's, whose metal change rewires spare scan flops on the chains
A1_OWN_OUT ?= build/own-a1
own-checks-a1:
	$(call level_own_checks,$(A1_OWN_OUT),$(A1_FLOW)/results/6_final.odb,reset-x-a1,,designs/stereo_tracker_a1.json)

a1-synth: a1-sources
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(subst $(ECO1_SRC)/,$(A1_SRC)/,$(ECO1_FILES)))" flow/stage.py synth --build $(A1_FLOW)

# A1 layout: the netlist change on the A0 database in spare cells, its nets routed alone
# with every other wire held, then the flow's final stage and GDS
A0_ODB ?= $(ECO1_FLOW)/results/6_final.odb
A1_ECO = $(A1_FLOW)/eco
A1_ORFS_DIRS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(A1_FLOW)) \
  RESULTS_DIR=$(abspath $(A1_FLOW))/results LOG_DIR=$(abspath $(A1_FLOW))/logs \
  REPORTS_DIR=$(abspath $(A1_FLOW))/reports OBJECTS_DIR=$(abspath $(A1_FLOW))/objects

# The router takes the pads of the reached pins as pins and judges no rule between
# them (run r32: corner spacing between two pads, and a pad without its minimum
# area), so a route check that finds new markers lists the spare cells beside them,
# and the changes are mapped and routed again without those, up to A1_ROUTE_ATTEMPTS
# times. Each attempt and its list stay in the log.
A1_ROUTE_ATTEMPTS ?= 4
A1_EXCLUDE = $(A1_FLOW)/a1_exclude.txt

a1-layout:
	rm -f $(A1_EXCLUDE)
	for attempt in $$(seq 1 $(A1_ROUTE_ATTEMPTS)); do \
	  echo "a1-layout: attempt $$attempt of $(A1_ROUTE_ATTEMPTS)"; \
	  rm -rf $(A1_ECO) && mkdir -p $(A1_ECO) $(A1_FLOW)/results $(A1_FLOW)/logs && \
	  openroad -python -no_init -no_splash -exit flow/a1_eco.py --odb $(A0_ODB) --out $(A1_ECO) \
	    --exclude-file $(A1_EXCLUDE) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(A1_ORFS_DIRS) NUM_CORES=$(NUM_CORES) \
	    A1_WORK=$(abspath $(A1_ECO)) A1_RESULT=$(abspath $(A1_FLOW))/results/5_route.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/a1_route.py RUN_LOG_NAME_STEM=a1_route || exit 1; \
	  listed=$$(sort -u $(A1_EXCLUDE) 2>/dev/null | wc -l); \
	  if openroad -python -no_init -no_splash -exit flow/a1_route_check.py --odb $(A1_FLOW)/results/5_route.odb \
	      --base $(A0_ODB) --nets $(A1_ECO)/a1_nets.txt --report $(A1_ECO)/a1_route_check.rpt --threads $(NUM_CORES) \
	      --spares $(A1_EXCLUDE); then break; fi; \
	  if [ $$attempt = $(A1_ROUTE_ATTEMPTS) ] || [ $$(sort -u $(A1_EXCLUDE) 2>/dev/null | wc -l) = $$listed ]; then \
	    echo "FAIL a1-layout: the route check failed at attempt $$attempt"; exit 1; fi; \
	done
	cp $(dir $(A0_ODB))6_final.sdc $(A1_FLOW)/results/5_route.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(A1_ORFS_DIRS) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$$(FLOW_DONT_USE_CELLS)' do-final do-gds
	$(MAKE) --no-print-directory a1-timing
	$(MAKE) --no-print-directory a1-frozen-check

# The [frozen] table of A1's sign-off lists the nets with a new VIA12, which depend on the
# spares that the layout uses. make a1-frozen writes it from the layout's list, and
# a1-layout fails when the committed table differs from it.
A1_FROZEN = $(PYTHON_EXE) flow/a1_frozen.py --vias $(A1_ECO)/a1_new_vias.txt
a1-frozen:
	$(A1_FROZEN) --out signoff/stereo_tracker_a1.frozen.toml

a1-frozen-check:
	$(A1_FROZEN) --out $(A1_FLOW)/a1_frozen.toml
	cmp $(A1_FLOW)/a1_frozen.toml signoff/stereo_tracker_a1.frozen.toml || \
	  { echo "FAIL a1-frozen-check: signoff/stereo_tracker_a1.frozen.toml differs from the A1 layout's list (make a1-frozen)"; exit 1; }

# A1 timing from its own extraction, each mode and corner in a session of its own. The
# margins stand over the sign-off's bars (hold 0, clock slew 60 ps at TT), because
# rebuilds of the same commit moved hold and clock slew by a few ps.
A1_TIMING_ODB ?= $(A1_FLOW)/results/6_final.odb
A1_TIMING_DIR ?= $(A1_FLOW)/timing
A1_SETUP_MARGIN ?= 10
A1_HOLD_MARGIN ?= 3
A1_CLOCK_SLEW ?= 57
A1_TIMING_JOBS ?= 3

a1-timing:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(A1_ORFS_DIRS) NUM_CORES=$(NUM_CORES) \
	  A1_TIMING_ODB=$(abspath $(A1_TIMING_ODB)) A1_TIMING_DIR=$(abspath $(A1_TIMING_DIR)) \
	  A1_SETUP_MARGIN=$(A1_SETUP_MARGIN) A1_HOLD_MARGIN=$(A1_HOLD_MARGIN) A1_CLOCK_SLEW=$(A1_CLOCK_SLEW) \
	  A1_TIMING_JOBS=$(A1_TIMING_JOBS) run RUN_SCRIPT=$(CURDIR)/flow/a1_timing.tcl RUN_LOG_NAME_STEM=a1_timing

# hand-off views, one timing view per corner in a session of its own
VIEWS ?= build/views
ORFS_DIRS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(BUILD))/results LOG_DIR=$(abspath $(BUILD))/logs \
  REPORTS_DIR=$(abspath $(BUILD))/reports OBJECTS_DIR=$(abspath $(BUILD))/objects

VIEWS_WORK = $(abspath $(BUILD))/views
views: final
	$(MAKE) --no-print-directory write-views

# A1 views from the database of make a1-layout
views-a1:
	$(MAKE) --no-print-directory write-views BUILD=$(A1_FLOW) VIEWS=build/a1/views

# write_timing_model counts a port's driving cell into every arc, the clock ports'
# too, so the views are written from a copy of the final SDC without them
write-views:
	rm -rf $(VIEWS_WORK) && mkdir -p $(VIEWS_WORK)
	ln -s $(abspath $(BUILD))/results/6_final.odb $(abspath $(BUILD))/results/6_final.spef $(VIEWS_WORK)/
	grep -v '^set_driving_cell' $(BUILD)/results/6_final.sdc > $(VIEWS_WORK)/6_final.sdc
	! grep -q 'driving_cell' $(VIEWS_WORK)/6_final.sdc
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_DIRS) RESULTS_DIR=$(VIEWS_WORK) \
	    CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	mkdir -p $(VIEWS)
	cp $(BUILD)/results/6_final.gds $(VIEWS)/stereo_tracker.gds
	cp $(BUILD)/results/6_final.v $(VIEWS)/stereo_tracker.v
	cp $(BUILD)/results/6_final.spef $(VIEWS)/stereo_tracker.spef
	cp $(VIEWS_WORK)/stereo_tracker.lef $(VIEWS)/stereo_tracker.lef
	cp $(VIEWS_WORK)/stereo_tracker_slow.lib $(VIEWS_WORK)/stereo_tracker_fast.lib $(VIEWS)/
	rm -f $(VIEWS)/*.sdc
	$(PYTHON_EXE) flow/views_sdc.py write $(VIEWS_SDC_ARGS) --out $(VIEWS) --run $(VIEWS_RUN)
	$(MAKE) --no-print-directory check-views-sdc

# The constraints source the sign-off's helper for the mean clock arrival at the
# registers, which the SoC does not have. The views get one stand-alone SDC per mode
# and corner instead, its port delays written as numbers from the routed block, and
# each is timed against its mode's own constraints on that block.
VIEWS_RUN ?= $(BUILD)
VIEWS_SDC_CASES ?=
VIEWS_SDC_ARGS = --database $(BUILD)/results/6_final.odb --parasitics $(BUILD)/results/6_final.spef \
  --work $(VIEWS_WORK)/sdc $(if $(VIEWS_SDC_CASES),--cases $(VIEWS_SDC_CASES))

check-views-sdc:
	$(PYTHON_EXE) flow/views_sdc.py check $(VIEWS_SDC_ARGS) --out $(VIEWS)

# the metal stepping may change V1 and above only
A0_GDS ?= $(ECO1_FLOW)/results/6_final.gds
A1_GDS ?= build/a1/flow/results/6_final.gds

compare-base-layers:
	$(PYTHON_EXE) flow/compare_base_layers.py $(A0_GDS) $(A1_GDS)

# supply feed points of the sign-off configuration, written again when the outline changes
sources: floorplan
	openroad -python -no_init -exit flow/power_sources.py --odb $(BUILD)/results/2_floorplan.odb --out signoff/stereo_tracker.sources.toml

check-sources: floorplan
	openroad -python -no_init -exit flow/power_sources.py --odb $(BUILD)/results/2_floorplan.odb --out $(BUILD)/sources.toml
	cmp $(BUILD)/sources.toml signoff/stereo_tracker.sources.toml || \
	  { echo "FAIL power sources: the committed feed points are not those of this grid (make sources)"; exit 1; }

# the whole sign-off: the flow to GDS and the views, the own checks, then the command
SIGNOFF_OUT ?= build/signoff/stereo_tracker
# SIGNOFF_ARGS=--record renews runs/signoff.csv
OWN_OUT ?= build/own

# power by group (tree, gates, flops, hold buffers, spares) from the last sign-off run
power-groups:
	openroad -python -no_splash -no_init -threads 1 flow/power_groups.py --odb $(BUILD)/results/6_final.odb --instances $(SIGNOFF_OUT)/power/instances.tsv

# static IR drop maps of the last sign-off run (TT supply 0.7 V)
ir-map:
	$(PYTHON_EXE) flow/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv runs/ir_vdd.png --supply 0.7
	$(PYTHON_EXE) flow/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv runs/ir_vss.png --supply 0.7 --ground

# static IR drop of the placed design with each instance's power from the last sign-off
# run, located in that run's final database where placement lacks the instance
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_POWER_DATABASE ?= $(BUILD)/results/6_final.odb
ir-placed:
	openroad -python -no_init -no_splash -threads $(NUM_CORES) -exit flow/ir_placed.py --odb $(BUILD)/results/3_place.odb \
	  --power $(IR_POWER) --power-odb $(IR_POWER_DATABASE) --out $(BUILD)/ir_placed

own-checks:
	mkdir -p $(OWN_OUT)
	status=0; \
	for check in check-floorplan check-layout reset-x; do \
	  $(MAKE) --no-print-directory $$check ROUTED=$(BUILD)/results/6_final.odb > $(OWN_OUT)/$$check.log 2>&1 || status=1; \
	  tail -n 30 $(OWN_OUT)/$$check.log; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(BUILD)/results/6_final.odb > $(OWN_OUT)/scan-shift.log 2>&1 || status=1; \
	tail -n 15 $(OWN_OUT)/scan-shift.log; \
	exit $$status

# Release 1.2 follows on A0's finished database and A1 on release 1.2's. Each sign-off run
# goes beside the next part's build, and every part runs whatever an earlier one reports;
# the logs of the parts that go beside another are in build/.
ECO1_SIGNOFF_OUT ?= build/signoff/stereo_tracker-eco1
A1_SIGNOFF_OUT ?= build/signoff/stereo_tracker-a1
signoff: check-sources views
	status=0; \
	{ $(MAKE) --no-print-directory own-checks; own=$$?; \
	  signoff run signoff/stereo_tracker.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); test $$own -eq 0 -a $$? -eq 0; } \
	  > build/signoff_a0.log 2>&1 & a0_job=$$!; \
	{ $(MAKE) --no-print-directory eco1-layout && $(MAKE) --no-print-directory views-eco1; } || status=1; \
	{ $(MAKE) --no-print-directory own-checks-eco1; own=$$?; \
	  signoff run signoff/stereo_tracker_eco1.toml -j 8 --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS); test $$own -eq 0 -a $$? -eq 0; } \
	  > build/signoff_eco1.log 2>&1 & eco1_job=$$!; \
	{ $(MAKE) --no-print-directory a1-synth && $(MAKE) --no-print-directory a1-layout && \
	  $(MAKE) --no-print-directory views-a1 && $(MAKE) --no-print-directory compare-base-layers; } || status=1; \
	$(MAKE) --no-print-directory own-checks-a1 > build/own_a1.log 2>&1 || status=1; cat build/own_a1.log; \
	signoff run signoff/stereo_tracker_a1.toml -j 8 --out $(A1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$a0_job || status=1; cat build/signoff_a0.log; \
	wait $$eco1_job || status=1; cat build/signoff_eco1.log; \
	exit $$status
