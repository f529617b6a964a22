BUILD ?= build/flow
PYTHON_EXE ?= python3
export NUM_CORES ?= 8

.PHONY: synth floorplan place cts grt route final image clean-flow ci test-model function early check-floorplan check-layout scan-shift reset-x

synth:
	flow/stage.py synth --build $(BUILD)

floorplan: synth
	flow/stage.py floorplan --build $(BUILD)

place: floorplan
	flow/stage.py place --build $(BUILD)

cts: place
	flow/stage.py cts --build $(BUILD)

grt: cts
	flow/stage.py grt --build $(BUILD)

route: grt
	flow/stage.py route --build $(BUILD)

final: route
	flow/stage.py final --build $(BUILD)

image: place
	IMAGE_DATABASE=$(BUILD)/results/3_place.odb IMAGE_BOXES=$(BUILD)/objects/place_boxes.txt \
	  openroad -no_init -threads 1 -exit flow/layout_image.tcl
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/objects/place_boxes.txt $(BUILD)/place.png

clean-flow:
	rm -rf $(BUILD)

# checks of the placed design and of the function
CI_OUT ?= build/ci
SCAN_DATABASE ?= $(BUILD)/results/3_place.odb

test-model:
	$(PYTHON_EXE) model/test_model.py

function:
	signoff run signoff/stereo_tracker.toml --only lock,design,bench,coverage,mutants,goals -j 6 --out $(CI_OUT)/function

early:
	signoff run signoff/stereo_tracker.toml --early $(BUILD)/results/3_place.odb -j 8 --out $(CI_OUT)/early

check-floorplan:
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py --placed $(BUILD)/results/3_place.odb --floorplan $(BUILD)/results/2_floorplan.odb

check-layout:
	openroad -python -no_splash -no_init -threads 1 flow/check_layout.py --odb $(BUILD)/results/6_final.odb --spef $(BUILD)/results/6_final.spef

scan-shift:
	openroad -python -no_init -exit tests/scan_shift.py --database $(SCAN_DATABASE)

reset-x:
	$(PYTHON_EXE) tests/reset_x.py

# the test command: function checks beside the flow through placement, then the placed checks
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) test-model
	$(MAKE) reset-x
	$(MAKE) function > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	  $(MAKE) place NUM_CORES=8; place_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  cat $(CI_OUT)/function.log; \
	  test $$place_status -eq 0 && test $$function_status -eq 0
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
