set ahb_edge [at_mean_arrival clk_ahb]

set_input_delay {*}$ahb_edge -max 1100 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 1100 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs
