export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# the pins are placed again under the constraints that the floorplan stored
export PLACE_PINS_ARGS = -corner_avoidance 0
