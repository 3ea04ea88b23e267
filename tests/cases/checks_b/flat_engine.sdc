create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk 0 [get_ports {stall_next act_in}]
set_output_delay -clock clk 0 [get_ports act_out]
