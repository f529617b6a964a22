source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/tie_nets.tcl
