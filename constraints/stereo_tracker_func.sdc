set core_period 1000
set ahb_period 2500

source constraints/clk_core.sdc
source constraints/clk_ahb.sdc

# scan_en low selects the functional path of every scan flop and clock gate. The flow
# leaves it free (SCAN_EN_FREE) so that hold repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/pixels.sdc
source constraints/results.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
