export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# Timing is not repaired at global route. With the clock nets on M2 to M7, hold
# there read -224 ps against the tree's M5 estimate, and hold repair ran over
# 1,500 passes in 45 minutes without converging (-136 ps left on reset paths
# into the census ring). Post-route repair belongs to an ECO stage on the routed
# database, where the parasitics are extracted.
export SKIP_INCREMENTAL_REPAIR = 1
