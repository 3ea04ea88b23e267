set period 667                          ;# ps, and loads in fF

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional operation holds the scan enable low, which also opens the clock gates' test input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Outputs leave the tile within 30% of the period and inputs have the other 70%. The stall has
# 75% inside, since it fans out to every clock-gate enable of the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {act_in[*] psum_in[*] wgt_in[*] scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
