# ROUTED REPAIR
# Slack is read on extracted wires here, so the last setup and hold misses of the global route
# are mended on the routed database. Hold repair runs only if an end misses the routed margin,
# because a pass over a design that meets it still pads up to 2,000 ends that meet it narrowly,
# and that puts the top's delay cells over the specification's 7% of cell area.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -min] < $routed_hold_margin} {
    repair_timing -hold -hold_margin $routed_hold_margin
}

# PORT HOLD AT THE FAST CORNER
# Sign-off times one corner at a time and counts each input budget from the register nearest
# that corner's mean clock arrival. With both corners loaded, the flow takes a register near both
# means, whose early arrival at FF was 9.3 ps later than that of the register nearest the FF mean,
# and sign-off found act_tdata[1005] 2.3 ps short of hold where the flow read +9.4 ps. Here the
# clk input budgets count from the register nearest the FF mean, 3 ps early for what is left
# between the two timers on those paths (2.4 ps there), and hold is repaired once more. A release
# may count them earlier (port_hold_allowance).
set fast_arrivals [dict get [::clock_arrival::sinks clk] FF]
set fast_mean [::clock_arrival::mean $fast_arrivals]
set nearest ""
set nearest_gap 1e9
dict for {pin arrival} $fast_arrivals {
    if {abs($arrival - $fast_mean) < $nearest_gap} {
        set nearest $pin
        set nearest_gap [expr {abs($arrival - $fast_mean)}]
    }
}
if {![info exists port_hold_allowance]} { set port_hold_allowance 3 }
set clk_inputs [concat $act_inputs $wgt_inputs [get_ports {res_tready rst_n scan_en}] [get_ports $core_scan_inputs]]
set_input_delay -clock clk -reference_pin $nearest -min -$port_hold_allowance $clk_inputs
puts "eco: clk input hold budgets count from [get_full_name $nearest] less $port_hold_allowance ps"
if {[worst_slack -min] < $routed_hold_margin} {
    hook missed_hold $routed_hold_margin
}
