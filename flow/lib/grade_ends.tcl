proc grade_ps {value} { format %.1f $value }

# Register clock pin of the instance that launches or captures at this pin
proc grade_clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] 0
}

# A port's budget counts from the register nearest the clock's mean arrival, so a port path
# launches at that register's clock pin. It is looked up once a clock, since the search is long.
proc grade_reference_pin {clock} {
    if {![info exists ::grade_reference($clock)]} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        set ::grade_reference($clock) [expr {$at < 0 ? "" : [lindex $words $at+1]}]
    }
    return $::grade_reference($clock)
}

# Locations come from the layout database, which the flat timer does not load.
proc grade_location {pin} {
    if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} { return {} }
    if {[get_property $pin is_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] found x y
        if {$found} { return [list $x $y] }
        set box [[$term getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Path group and common-path credit of a path end. The flat timer's path ends lack both methods,
# so there they are read from the end's own report in JSON.
proc grade_end_extras {end} {
    if {![catch {list [$end path_group_name] [expr {[$end crpr] * 1e12}]} found]} { return $found }
    sta::set_report_path_format json
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    if {![regexp {"path_group": "([^"]*)"} $text -> group]} {
        error "no path group in the report of [get_full_name [get_property $end endpoint]]"
    }
    set crpr 0.0
    regexp {"crpr": ([-0-9.eE+]+)} $text -> crpr
    list $group [expr {$crpr * 1e12}]
}

proc grade_clock_name {clock} {
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

proc grade_fanout {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} { return 0 }
    set key [get_full_name $net]
    if {![info exists ::grade_fanouts($key)]} {
        set ::grade_fanouts($key) [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    return $::grade_fanouts($key)
}

# Writes every endpoint whose max (setup) or min (hold) slack is below the limit, worst first,
# and returns their number. The path ends are read in full before any pin's arrival is asked for,
# because that query renews the search, and the flat timer then crashes on the older path ends.
proc write_failing_ends {file check {limit 0}} {
    set role [dict get {max setup min hold} $check]
    set ends [find_timing_paths -path_delay $check -slack_max $limit -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set unit 0
    if {[info commands ::ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
    }

    # PATH ENDS
    set found {}
    foreach end $ends {
        set start_clock [grade_clock_name [get_property $end startpoint_clock]]
        set kind [expr {[$end is_path_delay] ? "max_delay" : [$end is_output_delay] ? "output" : $role}]
        set points [lmap point [get_property $end points] {
            list [get_property $point pin] [get_property $point arrival]
        }]
        lassign [grade_end_extras $end] group crpr
        lappend found [dict create start [get_property $end startpoint] finish [get_property $end endpoint] \
            kind $kind group $group start_clock $start_clock \
            end_clock [grade_clock_name [get_property $end endpoint_clock]] slack [get_property $end slack] \
            arrival [expr {[$end data_arrival_time] * 1e12}] required [expr {[$end data_required_time] * 1e12}] \
            capture [expr {[$end target_clk_delay] * 1e12}] crpr $crpr points $points]
    }

    set table [open $file w]
    puts $table [join {endpoint startpoint check group start_clock end_clock slack_ps arrival_ps required_ps
        launch_ps capture_ps skew_ps crpr_ps cells spare_cells wire_max_ps wire_total_ps cell_max_ps fanout_max distance_um} \t]
    foreach path $found {
        dict with path {}

        # Launch latency
        set launch_pin [grade_clock_pin $start]
        if {$launch_pin eq "" && $start_clock ne "-"} { set launch_pin [grade_reference_pin $start_clock] }
        set launch [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_${check}_rise]}]

        # Cells and wires of the data path
        set cells 0
        set wire_max 0.0
        set wire_total 0.0
        set cell_max 0.0
        set fanout_max 0
        set spares 0
        set previous ""
        foreach point $points {
            lassign $point pin time
            set port [get_property $pin is_port]
            set direction [get_property $pin direction]
            if {$previous ne ""} {
                set step [expr {$time - $previous}]
                if {$direction eq "output" && !$port} {
                    incr cells
                    set cell_max [expr {max($cell_max, $step)}]
                    if {[regexp {(^|/)spare_} [get_full_name $pin]]} { incr spares }
                } else {
                    set wire_max [expr {max($wire_max, $step)}]
                    set wire_total [expr {$wire_total + $step}]
                }
            }
            if {$direction eq "output" && !$port || $direction eq "input" && $port} {
                set fanout_max [expr {max($fanout_max, [grade_fanout $pin])}]
            }
            set previous $time
        }

        set distance -
        if {$unit > 0} {
            lassign [grade_location $start] x0 y0
            lassign [grade_location $finish] x1 y1
            set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]]
        }
        puts $table [join [list [get_full_name $finish] [get_full_name $start] $kind $group $start_clock $end_clock \
            [grade_ps $slack] [grade_ps $arrival] [grade_ps $required] [grade_ps $launch] [grade_ps $capture] \
            [grade_ps [expr {$capture - $launch}]] [grade_ps $crpr] $cells $spares [grade_ps $wire_max] \
            [grade_ps $wire_total] [grade_ps $cell_max] $fanout_max $distance] \t]
    }
    close $table
    llength $found
}

# Clock arrival at the rising-edge clock pins of the registers, the SRAMs and the hardened
# blocks. The insertion delay of a pin is taken midway between its early and late arrival, as for
# the port budgets, and the least early and most late arrival are given beside it.
proc write_clock_arrivals {file} {
    set block_pins [get_pins -quiet -of_objects [get_cells -quiet * -filter "is_macro"] -filter "is_register_clock"]
    set table [open $file w]
    puts $table [join {clock sinks kind insertion_min_ps insertion_mean_ps insertion_max_ps early_min_ps late_max_ps} \t]
    foreach clock [all_clocks] {
        set kinds [dict create]
        foreach pin [lsort -unique [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] $block_pins]] {
            if {[get_name $clock] ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            set instance [get_cells -of_objects $pin]
            set master [get_property $instance ref_name]

            # Kit cells are counted together, and every other master on its own.
            if {![string match *_ASAP7_75t_* $master]} {
                set kind $master
            } elseif {[string first / [get_full_name $instance]] >= 0} {
                set kind "register in block"
            } else {
                set kind register
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early in {"" INF -INF} || $late in {"" INF -INF}} continue
            dict lappend kinds $kind [list $early $late]
        }
        dict for {kind pairs} $kinds {
            set middle [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
            set early [lmap pair $pairs { lindex $pair 0 }]
            set late [lmap pair $pairs { lindex $pair 1 }]
            puts $table [join [list [get_name $clock] [llength $pairs] $kind \
                [grade_ps [tcl::mathfunc::min {*}$middle]] [grade_ps [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]] \
                [grade_ps [tcl::mathfunc::max {*}$middle]] [grade_ps [tcl::mathfunc::min {*}$early]] \
                [grade_ps [tcl::mathfunc::max {*}$late]]] \t]
        }
    }
    close $table
}
