# Timing repair with global-routing parasitics, bounded in passes.
#
# The stock repair at this stage (SKIP_INCREMENTAL_REPAIR = 0) has no bound: with
# clock nets on M2 to M7 its hold repair ran over 1,500 passes in 45 minutes without
# converging. With clock nets on M4 to M7, where the tree was estimated, the frozen
# RTL read -25.5 ps of setup on about 30 endpoints and -6.6 ps of hold on 4 at this
# stage without repair (run r10), so a bounded repair is enough here. Setup is
# repaired first, then hold with the tree's hold margin, both at the two corners.
estimate_parasitics -global_routing
puts "grt_post: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 200 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# repair buffers join the supply nets before the database is written
global_connect
estimate_parasitics -global_routing
puts "grt_post: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
