set core_edge [at_mean_arrival clk_core]

set_input_delay {*}$core_edge -max 550 $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max 550 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
