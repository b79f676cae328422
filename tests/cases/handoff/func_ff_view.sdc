create_clock -name clk -period 709.0000 [get_ports {clk}]
set_clock_uncertainty -setup 21.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
