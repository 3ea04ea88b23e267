create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set data_inputs [get_ports {act_in[*] wgt_in[*] stall}]
set_input_delay -clock clk -max 213 $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 496 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
