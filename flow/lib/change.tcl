source [file dirname [info script]]/common.tcl
source $flow_dir/lib/scan.tcl

# START
# The finished layout of the release that the change starts from, opened as a stage of this
# folder would be. Its synthesized netlist sits beside it.
set start $::env(CHANGE_START)
read_libraries $corners
read_db $start/finish.odb
set ::clock_tree_built 1
read_constraints
set_layer_rules
set_route_layers
hook open

set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# PATCH
# The fan-in cones of the registers whose next state changed, from the new synthesized netlist.
write_verilog $build/start.v
set lefs [concat [kit_cell_lefs $vts] $macro_lefs]
set libs [kit_libs SS $vts]
exec python3 $flow_dir/lib/change_patch.py --old $start/synth.v --new $build/synth.v --layout $build/start.v \
    {*}[concat {*}[lmap file $lefs { list --lef $file }]] {*}[concat {*}[lmap file $libs { list --liberty $file }]] \
    --tcl $build/change_patch.tcl --summary $build/reports/change_patch.json >@ stdout

# EDITS
set added {}
set registers {}
set touched_nets [dict create]
set rerouted [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
        dict set ::rerouted [$net getName] 1
    }
}

# The database keeps the netlist's bit brackets in register names escaped, and a new register
# must be named the same way, or the DEF reads it as a bus bit.
proc layout_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} { error "change: no instance $name" }
    return $inst
}

proc change_cell {name master} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "change: cannot create $name ($master)" }
    lappend ::added $cell
}

# A new register is made as its scan twin, as the flow swaps them after the floorplan.
proc change_register {name master clock} {
    regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} $master -> base suffix
    set cell [odb::dbInst_create $::block [$::db findMaster [dict get $::scan_twins $base]$suffix] [layout_name $name]]
    lappend ::added $cell
    lappend ::registers [list $cell $clock]
}

# The net that a reference names: a new net, the net on a pin of the layout, or the net behind
# an input port's buffer.
proc reference_net {kind args} {
    switch -- $kind {
        net {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block [lindex $args 0]] }
        }
        pin {
            lassign $args name pin
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "${name}_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [port_net [lindex $args 0]]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
            }
        }
        default { error "change: unknown reference $kind" }
    }
    return $net
}

proc change_connect {name pin kind args} {
    set net [reference_net $kind {*}$args]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}

proc change_reconnect {name pin kind args} {
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [reference_net $kind {*}$args]
    $iterm connect $net
    touch $net
}

# A removed gate's nets that connect nothing any more go with it.
proc change_remove {name} {
    set inst [find_inst $name]
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            dict unset ::rerouted [$net getName]
            dict unset ::touched_nets [$net getName]
            odb::dbNet_destroy $net
        } else {
            touch $net
        }
    }
}

global_route -start_incremental
source $build/change_patch.tcl
global_connect

# PLACEMENT TARGETS
# Each new cell goes to the mean place of the pins that it connects to, new cells counted from
# the second round on.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[lsearch -exact $::added $inst] >= 0 && ![dict exists $::targets $inst]} { return {} }
    if {[dict exists $::targets $inst]} { return [dict get $::targets $inst] }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach cell $added {
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $cell} continue
                set place [pin_place $other]
                if {$place eq {}} continue
                incr sum_x [lindex $place 0]; incr sum_y [lindex $place 1]; incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]; incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]; incr count
            }
        }
        if {$count > 0} { dict set targets $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach cell $added {
    if {![dict exists $targets $cell]} { error "change: [$cell getName] connects to nothing placed" }
    lassign [dict get $targets $cell] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the leaf clock net of the nearest flop of its clock that no clock gate
# drives and that clocks no input skid register, whose hold margin at the fast corner is the
# least of the engine. It is stitched into the chain behind that flop, which therefore must not
# end its chain or be a synchronizer's first stage.
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return 0
}

proc drives_skid {net} {
    foreach iterm [$net getITerms] {
        if {[string match *u_skid* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc chain_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return ""
}

set stitched {}
foreach entry $registers {
    lassign $entry cell clock
    lassign [$cell getLocation] x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $added $inst] >= 0} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance >= $best_distance} continue
        if {[chain_end_excluded [$inst getName]]} continue
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL" || [chain_successor $output] eq ""} continue
        if {[clock_port_of $inst] ne $clock || [gated $inst]} continue
        if {[drives_skid [[$inst findITerm CLK] getNet]]} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} { error "change: no flop of $clock to stitch [$cell getName] behind" }
    set clock_net [[$best findITerm CLK] getNet]
    [$cell findITerm CLK] connect $clock_net
    [$cell findITerm SE] connect [[$best findITerm SE] getNet]
    set previous [[$best findITerm QN] getNet]
    set successor [chain_successor $previous]
    $successor disconnect
    [$cell findITerm SI] connect $previous
    set output [[$cell findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$cell getName]_scan_QN"]
        [$cell findITerm QN] connect $output
    }
    $successor connect $output
    foreach net [list $clock_net $previous $output [[$best findITerm SE] getNet]] { touch $net }
    lappend stitched "[$cell getName] behind [$best getName] on [$clock_net getName]"
    puts "change: [$cell getName] behind [$best getName] on [$clock_net getName]"
}

# LEGALIZE
# Fill is taken out and put back at the end. Every start cell is locked, so only new cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::added $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

remove_fillers
legalize
check_placement

# ROUTE THE CHANGED NETS
# Nets whose pins changed since the incremental global route began lose their wires and are
# routed again. Each must have a wire afterwards.
proc route_touched {} {
    foreach net [dict values $::touched_nets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::build/reports/change_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set open {}
    foreach net [dict values $::touched_nets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open] > 0} { error "change: [llength $open] changed nets have no wire: [lrange $open 0 9]" }
    set ::touched_nets [dict create]
}
route_touched

# REPAIR ON THE ROUTED CHANGE
# Start cells and the start's untouched nets are not touched, so repair sizes and buffers only
# the new nets and cells, and the cells that it adds join the movable set.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach cell $added { unset_dont_touch [get_cells [$cell getName]] }
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    unset_dont_touch [get_nets $name]
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design
repair_timing -setup -setup_margin 0
if {[worst_slack -min] < $routed_hold_margin} {
    hook missed_hold $routed_hold_margin
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        incr repaired
    }
}
puts "change: repair added $repaired cells"
legalize
check_placement
route_touched
check_antennas -report_file $build/reports/change_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FIGURES
# Cells added, removed, resized and moved against the start, and the nets routed again. Fill is
# counted apart, since it is placed again in every gap that a new cell changed.
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0 fill_changed 0]
set now [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fill [string match FILLER_* $name]
    dict set now $name 1
    if {![dict exists $start_cells $name]} {
        dict incr figures [expr {$fill ? "fill_changed" : "cells_added"}]
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    set same_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {$fill} {
        if {$master ne [[$inst getMaster] getName] || !$same_place} { dict incr figures fill_changed }
        continue
    }
    if {$master ne [[$inst getMaster] getName]} { dict incr figures cells_resized }
    if {!$same_place} { dict incr figures cells_moved }
}
dict for {name entry} $start_cells {
    if {![dict exists $now $name]} {
        dict incr figures [expr {[string match FILLER_* $name] ? "fill_changed" : "cells_removed"}]
    }
}
dict set figures nets_rerouted [dict size $rerouted]
set out [open $build/reports/change.figures w]
dict for {key value} $figures { puts $out "$key $value" }
foreach line $stitched { puts $out "stitched $line" }
close $out
puts "change: $figures"

# OUTPUTS
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
detailed_route -check_only -output_drc $build/reports/finish_drc.rpt
write_verilog $build/final.v
write_spef $build/$top.spef
write_abstract_lef -bloat_occupied_layers $build/$top.lef
save_stage change
foreach name {finish final} {
    file copy -force $build/change.odb $build/$name.odb
    file copy -force $build/change.def $build/$name.def
}
