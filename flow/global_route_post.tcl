# the stock repair here has no bound on its passes, and its hold repair ran 45 minutes
# without converging when the clock nets drifted from the tree's estimate (run r09)
estimate_parasitics -global_routing
puts "grt_post: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# bounded repair, with 10 ps of setup margin so that a rebuild stays past the bar
# Slew is repaired to 70% of its limit (224 of 320 ps): global routing's estimate
# reads long nets low. In run r35 a scan flop's QN over 118 um of wire (a chain hop
# between leaves, with a local inverter) read 285 ps here and 382 ps once routed and
# extracted, against the sign-off's 320 ps at SS. The margin of 30% added 89
# buffers on 50 nets of r35's global route.
global_route -start_incremental
repair_design -slew_margin 30 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 200 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# repair buffers on the supply nets
global_connect

estimate_parasitics -global_routing
puts "grt_post: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
