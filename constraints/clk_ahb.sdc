create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_ahb]
