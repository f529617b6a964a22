set core_edge [at_mean_arrival clk_core]

set_input_delay {*}$core_edge -max 400 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 400 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs
