export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
