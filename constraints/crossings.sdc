# clk_core and clk_ahb are asynchronous, and every crossing goes through cdc_handshake,
# whose held data must settle within the synchronizer's two cycles. Each path from
# clk_core to clk_ahb is therefore bounded to 1 ns of wire and logic instead of being
# timed, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# The paths from clk_ahb to clk_core are bounded the same way, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
