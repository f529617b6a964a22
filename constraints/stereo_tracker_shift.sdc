set core_period 10000
set ahb_period 10000

source constraints/clk_core.sdc
source constraints/clk_ahb.sdc

# scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/pixels.sdc
source constraints/results.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
