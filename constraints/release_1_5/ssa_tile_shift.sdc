set period 10000                          ;# ps, and loads in fF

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
# Scan shift holds the enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The scan ports keep the functional shares of the period, as do the other ports, whose paths
# end at flops that shift ignores.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {act_in[*] psum_in[*] wgt_in[*] scan_in[*] stall}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
