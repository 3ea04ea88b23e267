source [file dirname [info script]]/layout_common.tcl

# START UTILIZATION OF THE TILE
# A release that keeps an earlier outline is judged on the share that its cells take of that core
# at the floorplan, since no sizing rule applies. Otherwise the flow's sizing setting is judged.
part start {
    if {$level ne "ssa_tile"} { error "only the tile has a start target" }
    if {[info exists core_size]} {
        set stats $build/reports/floorplan.stats
        if {![file readable $stats]} { error "no floorplan figures in $stats" }
        set start ""
        set in [open $stats]
        foreach line [split [read $in] \n] {
            if {[lindex $line 0] eq "utilization"} { set start [lindex $line 1] }
        }
        close $in
        if {![string is double -strict $start]} { error "no utilization line in $stats" }
        verdict start [expr {$start <= 0.72}] [format \
            "the core is kept at %d sites by %d rows, and its cells take %.1f%% of it at the floorplan, target 72%% at most" \
            {*}$core_size [expr {100 * $start}]]
    } else {
        verdict start [expr {[info exists utilization] && abs($utilization - 0.72) < 1e-6}] \
            "the flow sizes the core for [expr {[info exists utilization] ? $utilization : {no}}] utilization, target 0.72"
    }
}

finish
