export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# The stock repair at global route stays off: it has no bound on its passes (run r09).
# A bounded repair runs in the post-route hook instead, on global-routing parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
