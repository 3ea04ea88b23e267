# The flow's own settings for LEVEL, as the layout stages see them
source [file dirname [info script]]/../flow/lib/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# SETTINGS
set database [setting FLOW_GATE_DB $build/eco.odb]
set pending_file [setting FLOW_GATE_PENDING signoff/pending]
set gate_sdc [setting FLOW_GATE_SDC $sdc]
set gate_out [setting FLOW_GATE_OUT $build/gate]
set shown 8                             ;# findings printed per kind, the rest counted

set failures 0
set waived 0

# RESULTS
proc fail {kind text} {
    incr ::failures
    incr ::count($kind)
    if {$::count($kind) <= $::shown} { puts "FAIL $kind: $text" }
}

proc waive {kind text row} {
    incr ::waived
    incr ::listed($kind)
    if {$::listed($kind) <= $::shown} { puts "PENDING $kind: $text ($::pending_file: $row)" }
}

proc summary {kind checked} {
    if {[info exists ::listed($kind)] && $::listed($kind) > $::shown} {
        puts "PENDING $kind: [expr {$::listed($kind) - $::shown}] more"
    }
    if {[info exists ::listed($kind)] && ![info exists ::count($kind)]} {
        puts "PASS $kind: $::listed($kind) found, each listed in $::pending_file"
    } elseif {![info exists ::count($kind)]} {
        puts "PASS $kind: $checked"
    } elseif {$::count($kind) > $::shown} {
        puts "FAIL $kind: [expr {$::count($kind) - $::shown}] more"
    }
}

proc finish {} {
    set head "flow_gate $::level"
    if {$::failures > 0} {
        puts "$head: FAIL ($::failures failed, $::waived pending)"
        exit 1
    }
    puts "$head: PASS ($::waived pending)"
    exit 0
}

proc cannot_run {what message} {
    puts "FAIL $what: cannot run: $message"
    puts "flow_gate $::level: FAIL (cannot run)"
    exit 2
}

# Any error in a part is a failure of the gate, never a pass.
proc part {kind body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $kind "cannot run: $message"
    }
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_text {box} {
    return "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

# PENDING ROWS
# A row is KEY and its reason. Only rows of this level's routing and slack checks can waive a
# finding here, the check alone or with an item pattern.
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} continue
        set fields [split $key :]
        if {[llength $fields] < 2} continue
        lappend pending [list $key [lindex $fields 0] [lindex $fields 1] [join [lrange $fields 2 end] :]]
    }
    close $channel
}

proc pending_row {check items} {
    foreach row $::pending {
        lassign $row key name row_check item
        if {$row_check ne $check || ![string match $name $::level]} continue
        if {$item eq ""} { return $key }
        foreach candidate $items {
            if {[string match $item $candidate]} { return $key }
        }
    }
    return ""
}

# DESIGN
# A DEF needs the kit's LEFs and the level's macro LEFs first, and FLOW_GATE_LEFS adds those
# that a small test case brings.
if {[catch {
    read_libraries $corners
    if {![file exists $database]} { error "no file $database" }
    if {[file extension $database] eq ".def"} {
        read_lefs
        foreach file [setting FLOW_GATE_LEFS ""] { read_lef $file }
        read_def $database
    } else {
        read_db $database
    }
    set_layer_rules
    set_route_layers
} message]} {
    cannot_run design $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run design "$database holds no design" }
set tech [ord::get_db_tech]
file mkdir $gate_out
puts "flow_gate $level: $database"

# MACROS
# A macro must lie inside the die, overlap no other macro, sit on the manufacturing grid, and
# have every signal pin centered on a track of its layer, as the router reaches it from there.
part macros {
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    foreach track_grid [$block getTrackGrids] {
        set layer [$track_grid getTechLayer]
        set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
        foreach value $coordinates { dict set tracks([$layer getName]) $value 1 }
    }

    set die [$block getDieArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            fail macros "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail macros "$name at [box_text $box] lies outside the die [box_text $die]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail macros "$name origin ([microns $x] [microns $y]) is off the manufacturing grid"
        }

        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || ![info exists tracks([$layer getName])]} continue
                    set rect [$shape getBox]
                    $transform apply $rect
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    } else {
                        set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    }
                    if {![dict exists $tracks([$layer getName]) $center]} {
                        fail macros "$name pin [$mterm getName] on [$layer getName] at [box_text $rect] is off the track grid"
                    }
                }
            }
        }
    }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [lindex $macros $i]
        if {![$first isPlaced]} continue
        set box [$first getBBox]
        foreach second [lrange $macros $i+1 end] {
            if {![$second isPlaced]} continue
            set other [$second getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                fail macros "[$first getName] overlaps [$second getName] at [box_text $other]"
            }
        }
    }
    summary macros "[llength $macros] legal"
}

# SUPPLIES
# Every supply pin of every instance must be on a supply net of its own kind, and each supply
# net must be one connected grid.
part supplies {
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail supplies "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on no net"
            } elseif {[$net getSigType] ne $kind} {
                fail supplies "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName], a [$net getSigType] net"
            }
        }
    }
    set supply_nets [lsearch -all -inline -not [lmap net [$block getNets] {
        expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : ""}
    }] {}]
    if {[llength $supply_nets] == 0} { fail supplies "the design has no supply net" }
    foreach name $supply_nets {
        if {[catch {check_power_grid -net $name -error_file $gate_out/${name}_grid.rpt} message]} {
            fail supplies "$name fails the grid check ($message), faults in $gate_out/${name}_grid.rpt"
        }
    }
    summary supplies "$pins supply pins on [join $supply_nets {, }]"
}

# ROUTES
# A signal net with two or more pins must carry wires.
part routes {
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL"} {
            set first [lindex [concat [$net getBTerms] [$net getITerms]] 0]
            set where [expr {[string match *dbBTerm* $first] ? "port [$first getName]" : "[[$first getInst] getName]/[[$first getMTerm] getName]"}]
            fail routes "net [$net getName] ($pins pins, at $where) has no wires"
        } else {
            incr routed
        }
    }
    summary routes "$routed signal nets routed"
}

# ROUTER RULES
# The router's own checker runs again on the database, so that a violation is seen whatever
# the routing log said. A pending row of the routing check covers a violation when its item is
# rules, rules/TYPE/LAYER (spaces in TYPE as underscores or left out), shorts or opens.
part drc {
    set report $gate_out/drc.rpt
    file delete $report
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -check_only -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    if {![file exists $report]} { error "the router wrote no report" }
    set channel [open $report]
    set text [read $channel]
    close $channel

    set violations {}
    foreach line [split $text \n] {
        if {[regexp {violation type:\s*(.*\S)} $line -> type]} {
            set sources ""
        } elseif {[regexp {srcs:\s*(.*\S)} $line -> sources]} {
        } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend violations [list $type $layer "($x0 $y0) to ($x1 $y1)" $sources]
        }
    }
    if {[llength $violations] == 0 && [regexp -nocase {violation} $text]} {
        error "cannot read the router's report $report"
    }
    foreach violation $violations {
        lassign $violation type layer where sources
        set items [list rules rules/[string map {{ } _} $type]/$layer rules/[string map {{ } {}} $type]/$layer]
        switch -- $type {
            Short { lappend items shorts }
            Open { lappend items opens }
        }
        set text "$type on $layer at $where ($sources)"
        set row [pending_row routing $items]
        if {$row eq ""} { fail drc $text } else { waive drc $text $row }
    }
    summary drc "no router violation"
}

# CONSTRAINTS
# The level's SDC is read as written, with every line echoed, so that a warning can be traced to
# the line that raised it. Any warning fails, since each one names an object that is not there.
set mode [expr {[regexp {_([^_/]+)\.sdc$} $gate_sdc -> name] ? $name : "func"}]
set modes [list $mode]
foreach file [glob -nocomplain constraints/${level}_*.sdc] {
    regexp {_([^_/]+)\.sdc$} $file -> name
    lappend modes $name
}
proc spare_clock_tied {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set constraints_read 0
part constraints {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    set ::clock_tree_built 1
    with_output_to_variable text { read_sdc -echo $gate_sdc }
    set constraints_read 1
    set command ""
    foreach line [split $text \n] {
        if {[regexp {^\[WARNING [A-Z]+-\d+\]\s*(.*)} $line -> message]} {
            fail constraints "$message ($gate_sdc: [string range $command 0 119])"
        } elseif {[regexp {^\[ERROR} $line]} {
            fail constraints "$line ($gate_sdc: [string range $command 0 119])"
        } elseif {[string trim $line] ne "" && ![regexp {^\[INFO} $line]} {
            set command [string trim $line]
        }
    }

    # A spare flop's clock pin on a tie net is unclocked until a metal change takes it to a leaf.
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set heading ""
    set spares 0
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)} $line -> heading]} {
            continue
        }
        if {$heading ne "" && [regexp {^\s+(\S.*)} $line -> object]} {
            if {[regexp {^(spare_[^/]+)/CLK$} $object -> spare] && [spare_clock_tied $spare]} {
                incr spares
                continue
            }
            fail constraints "$object: [string trimright $heading .]"
        }
    }
    summary constraints "$gate_sdc matches every object, and every endpoint is constrained ($spares spare flops with a tied clock left out)"
}

# SLACK
# The flow leaves some case ports free so that one session times the paths of every mode, and
# the gate times them the same way. A pending slack row of any of the level's modes can
# therefore cover a finding here.
part slack {
    if {!$constraints_read} { error "the constraints were not read" }
    if {[llength [all_clocks]] == 0} { error "the constraints define no clock" }
    foreach port [get_ports -quiet $free_case_ports] { unset_case_analysis $port }
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            set worst [worst_slack -$side -corner $corner]
            if {$worst >= 0} continue
            with_output_to_variable text {
                report_checks -path_delay $side -corner $corner -format end -group_path_count 200 -slack_max 0
            }
            set ends {}
            set kinds {}
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s.*\s(-[\d.]+)\s+\(VIOLATED\)} $line -> pin value]} {
                    lappend ends "$pin $value"
                    lappend kinds [expr {[string first / $pin] < 0 ? "output_$check" : $check}]
                }
            }
            if {[llength $kinds] == 0} { set kinds [list $check] }

            # Register and output endpoints are separate items, and each kind found needs a row.
            set rows {}
            foreach kind [lsort -unique $kinds] {
                set row [pending_row slack [lmap each [lsort -unique $modes] { format %s/%s/%s $kind $each $corner }]]
                if {$row eq ""} {
                    set rows {}
                    break
                }
                lappend rows $row
            }
            set text "$check/$mode/$corner worst [format %.1f $worst] at [join [lrange $ends 0 2] {, }]"
            if {[llength $ends] > 3} { append text " and [expr {[llength $ends] - 3}] more" }
            if {[llength $rows] == 0} { fail slack $text } else { waive slack $text [join $rows {, }] }
        }
    }
    summary slack "setup and hold met at [join $corners {, }]"
}

# NETLIST
# The equivalence check takes the netlist of the database that was judged here.
if {[info exists ::env(FLOW_GATE_NETLIST)] && $::env(FLOW_GATE_NETLIST) ne ""} {
    part netlist {
        file mkdir [file dirname $::env(FLOW_GATE_NETLIST)]
        write_verilog $::env(FLOW_GATE_NETLIST)
    }
}

finish
