# CLOCKS
create_clock -name clk -period 667 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off and the clock gates' test enable is held low.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the engine's registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# act_ interface (west)
set act_inputs [get_ports {act_tdata[*] act_tvalid act_tlast}]
set_input_delay {*}$core_clock -max 320 $act_inputs
set_input_delay {*}$core_clock -min 0 $act_inputs
set_output_delay {*}$core_clock -max 320 [get_ports act_tready]
set_output_delay {*}$core_clock -min 0 [get_ports act_tready]

# wgt_ interface (north)
set wgt_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$core_clock -max 285 $wgt_inputs
set_input_delay {*}$core_clock -min 0 $wgt_inputs
set_output_delay {*}$core_clock -max 285 [get_ports wgt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports wgt_tready]

# res_ interface (south)
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core_clock -max 355 $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs
set_input_delay {*}$core_clock -max 355 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]

# ring_ interface (east)
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# Core reset
set_input_delay {*}$core_clock -max 355 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan ports
# The scan enable is held low in this mode, but the flow times it free and it reaches every
# flop of both clocks, so it gets the whole period. The chains carry nothing in this mode and
# get a tenth of the period outside, 67 ps. Chain 47 is the ring_clk chain, every other chain runs
# on clk.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 67 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 67 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max 500 [get_ports {scan_in[47]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_clock -max 500 [get_ports {scan_out[47]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[47]}]

# CLOCK CROSSINGS
# ring_clk to clk: the update request enters a two-flop synchronizer and the configuration word
# is held until the core has taken it, so only the wire delay is bounded, to one core period,
# and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 667
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk: the status request and the update acknowledge enter two-flop synchronizers and
# the status word is held for the handshake, so the same bound applies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 667
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
