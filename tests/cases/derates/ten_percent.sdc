# Memory derates of ten percent on delays only
create_clock -name clk -period 709 [get_ports clk]
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_delay 0.90 $memories
