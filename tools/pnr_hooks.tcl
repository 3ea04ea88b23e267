# Worst late path of each failing register, in ps and um
proc hook_report {stage} {
    report_failing_paths -format tsv -max_count 50 -file $::build/reports/${stage}_failing.tsv
}

# An outline given in rows and sites needs the kit's tracks moved into step with the rows.
proc hook_tracks {} {
    align_tracks
}

# Timing views are written with set_joint_inputs 0. By default laypnr times two inputs of one gate
# that carry the same signal as switching together, up to 6 ps a gate slower, and the sign-off
# timer times each input alone, so a view would be pessimistic against sign-off by that much.
proc hook_views {} {
    set_joint_inputs 0
}

# Hold repair of the ends that miss the margin only. A plain laypnr pass also pads ends that meet
# it narrowly: on the engine's routed database it added 1,860 buffers for 164 failing ends.
proc hook_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Activity of a test for report_power: laypnr plays a VCD of the ports of the scope through the
# netlist from 64 register starts.
proc hook_power_activity {vcd scope} {
    report_power_profile -input_vcd $vcd -scope $scope
}

# Placement and repair price the power of a test: laypnr plays the VCD of the scope's ports and
# weighs 1% of power as 1% of area. The setting lasts for the session only.
proc hook_power_test {vcd scope} {
    set_power_test -input_vcd $vcd -scope $scope
}
