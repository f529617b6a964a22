export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl

# At 0.60 the placer packed the lane band and the queue into the middle of the core
# and left its corners empty; detailed routing then crawled there (run r09: 80% of
# its first pass in 60 minutes, 16,745 violations). The cells take about a fifth of
# the area outside the macros, so a lower target spreads them without reaching it.
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# the pins are placed again under the constraints that the floorplan stored
export PLACE_PINS_ARGS = -corner_avoidance 0
