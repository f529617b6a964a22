export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/stereo_tracker_func.sdc

# an LVT tree of BUFx12 at the root and BUFx4 to BUFx12 below, balanced across the clock gates
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# timing is repaired in the post-tree hook, once the macros hang on the tree again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
