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
