# The writer times a full adder's CON to SN arc, which the kit gives between two outputs under
# state conditions only, later than the timer does, so hold through it came out up to 7 ps
# optimistic. It also times each input with every other input at its largest transition, and the
# timer then looks a register's setup up at the worst slew of any input of the gate before it (up
# to 2.3 ps pessimistic). Every setup and hold table is therefore timed again at its own index
# points, with every data input at the same transition and in the terms of the hand-off check:
# input delay 0 at the port, no uncertainty, the SDC's derates.
set tables_script [file join [file dirname [info script]] constraint_tables.py]

proc retime_tables {liberty} {
    set entries [split [string trim [exec python3 $::tables_script points $liberty]] \n]
    if {[llength $entries] == 0} { error "tables: $liberty has no setup or hold table" }

    # CONSTRAINTS
    set port_clock [dict create]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { dict set port_clock [get_full_name $port] $clock }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach line $entries {
        lassign $line pin related
        if {![dict exists $port_clock $related]} { error "tables: $pin is timed against $related, which is no clock port" }
        set_input_delay 0 -clock [dict get $port_clock $related] [get_ports $pin]
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {![dict exists $port_clock [get_full_name $port]]} { lappend data_inputs $port }
    }

    # GRID
    # Rows run over the clock port's transition and columns over the data port's.
    set clock_rows [dict create]
    foreach line $entries {
        lassign $line pin related index_1 index_2
        if {![dict exists $clock_rows $related]} { dict set clock_rows $related $index_1 }
        if {[dict get $clock_rows $related] ne $index_1 || [llength $index_2] != [llength [lindex $entries 0 3]]} {
            error "tables: $pin has a table on another grid"
        }
    }
    set rows [llength [lindex $entries 0 2]]
    set columns [llength [lindex $entries 0 3]]

    # POINTS
    # One line a point: pin, row, column, then setup rise, setup fall, hold rise and hold fall.
    set file [file rootname $liberty].tables
    set timed [open $file w]
    for {set row 0} {$row < $rows} {incr row} {
        dict for {related index_1} $clock_rows {
            set_input_transition [lindex $index_1 $row] [get_ports $related]
        }
        for {set column 0} {$column < $columns} {incr column} {
            set_input_transition [lindex $entries 0 3 $column] $data_inputs
            foreach line $entries {
                set_input_transition [lindex $line 3 $column] [get_ports [lindex $line 0]]
            }
            foreach line $entries {
                lassign $line pin related
                set period [get_property [dict get $port_clock $related] period]
                set port_pin [sta::get_port_pin [get_ports $pin]]
                set values {}
                foreach side {max min} {
                    foreach edge {rise fall} {
                        set slack [get_property $port_pin slack_${side}_$edge]
                        if {![string is double -strict $slack] || abs($slack) > 1e20} {
                            lappend values none
                        } elseif {$side eq "max"} {
                            lappend values [expr {$period - $slack}]
                        } else {
                            lappend values [expr {-$slack}]
                        }
                    }
                }
                puts $timed "$pin $row $column [join $values]"
            }
        }
    }
    close $timed
    puts [exec python3 $::tables_script apply $liberty $file]
}
