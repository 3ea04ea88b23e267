# THRESHOLD VOLTAGE RECOVERY
# Cells whose every pin keeps more setup slack than a step needs move to the flavour given, in
# rounds from the most slack down. A round that leaves an end under the margin is taken back
# cell by cell on the failing ends' paths. The clock tree and cells marked dont_touch stay.
proc recovery_candidates {from_tags to_tag} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || [string match clkbuf* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base tag] || $tag ni $from_tags} continue
        if {[string match ICG* $master]} continue
        set twin [$db findMaster $base$to_tag]
        if {$twin eq "NULL"} continue
        lappend candidates [list $inst $master $base$to_tag]
    }
    return $candidates
}

# Worst setup slack through the cell's pins. A cell that no timed data path passes, such as a
# clock buffer, reads as -1e9, so that no round takes it.
proc instance_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst == 1e9} { return -1e9 }
    return $worst
}

proc recover_threshold_voltage {from_tags to_tag margin steps} {
    set candidates [recovery_candidates $from_tags $to_tag]
    set swapped 0
    foreach step $steps {
        set round {}
        foreach entry $candidates {
            lassign $entry inst master twin
            if {[[$inst getMaster] getName] ne $master} continue
            if {[instance_setup_slack $inst] < $step} continue
            replace_cell [$inst getName] [get_lib_cells */$twin]
            lappend round $entry
        }

        # Take back the swaps that now sit on an end under the margin.
        set taken_back 0
        if {[worst_slack -max] < $margin} {
            foreach entry $round {
                lassign $entry inst master twin
                if {[instance_setup_slack $inst] < $margin} {
                    replace_cell [$inst getName] [get_lib_cells */$master]
                    incr taken_back
                }
            }
        }
        set kept [expr {[llength $round] - $taken_back}]
        incr swapped $kept
        puts [format "recover: above %.0f ps slack %d cells to %s, %d taken back, worst setup %.1f ps" \
            $step [llength $round] $to_tag $taken_back [worst_slack -max]]
    }
    return $swapped
}
