set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

# chains 0 to 6 shift on clk_core and chain 7 on clk_ahb
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.3 * $core_period}]
set ahb_scan_delay [expr {0.3 * $ahb_period}]

set_input_delay {*}$core_edge -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

set_input_delay {*}$ahb_edge -max $ahb_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_edge -max $ahb_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_edge -min 0 [get_ports {scan_out[7]}]
