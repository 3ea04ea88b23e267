# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only. Sign-off times one corner a session and names its role, so
# each corner gets its own scaling. The flow holds both corners at once and takes the worse side
# of each.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set role flow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
switch -- $role {
    slow    { set sram_derate {0.90 1.40} }
    fast    { set sram_derate {0.70 1.10} }
    typical { set sram_derate {0.90 1.10} }
    default { set sram_derate {0.70 1.40} }
}
set_timing_derate -early -cell_delay [lindex $sram_derate 0] $sram_cells
set_timing_derate -late -cell_delay [lindex $sram_derate 1] $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port at 30% of the shift period from the registers' mean
# clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ports on clk
set core_inputs [get_ports {act_tdata[*] act_tvalid act_tlast wgt_tdata[*] wgt_tvalid wgt_tlast res_tready rst_n scan_en}]
set core_outputs [get_ports {act_tready wgt_tready res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on ring_clk
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# Scan chains
# Chain 47 is the ring_clk chain, every other chain runs on clk.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3000 [get_ports $core_chain_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[47]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[47]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[47]}]

# CLOCK CROSSINGS
# ring_clk to clk: the update request enters a two-flop synchronizer and the configuration word
# is held until the core has taken it, so only the wire delay is bounded and hold is not
# checked. The bound stays at the functional core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 667
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk: the status request and the update acknowledge enter two-flop synchronizers and
# the status word is held for the handshake, so the same bound applies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 667
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
