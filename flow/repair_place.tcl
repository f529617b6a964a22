# Setup is repaired here at both corners (CORNERS), with buffering and Vt swaps, and the
# detailed placement that follows legalizes the result. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
report_tns
report_wns

# buffers from repair join the supply nets before the database is written
global_connect
