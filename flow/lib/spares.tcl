source [file dirname [info script]]/common.tcl

# START
# Release 1.3 puts the pool into release 1.2's finished layout, opened as a stage of this folder
# would be. Where the spare stage is one of this folder's own stages, it starts from the stage
# before it and leaves the fill and the outputs to the stages after it.
if {[info exists ::env(SPARES_START)] && $::env(SPARES_START) ne ""} {
    set start $::env(SPARES_START)/finish.odb
    set spares_last 1
} else {
    set start $build/[lindex $stages [expr {[lsearch $stages spares] - 1}]].odb
    set spares_last 0
}
if {![info exists spare_kinds_file]} { set spare_kinds_file $flow_dir/$level/spares.tsv }
if {![info exists spare_clusters_file]} { set spare_clusters_file $flow_dir/$level/spare_clusters.tsv }
read_libraries $corners
read_db $start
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

# PLAN
# The cluster's contents and the tie rule come from the level's spares.tsv, the clusters' centres
# from spare_clusters.tsv, which flow/lib/spare_plan.tcl derives from the registers' places.
proc plan_lines {file} {
    set lines {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} { lappend lines $line }
    }
    close $in
    return $lines
}

set spare_kinds {}
foreach line [plan_lines $spare_kinds_file] {
    switch -- [lindex $line 0] {
        spare { lappend spare_kinds [lrange $line 1 2] }
        tie { set tie_master [lindex $line 1] }
        tie_fanout { set tie_fanout [lindex $line 1] }
        reach_um - pitch_um { }
        default { error "spares: unknown plan line '$line'" }
    }
}
set clusters {}
foreach line [plan_lines $spare_clusters_file] {
    if {[lindex $line 0] ne "cluster" || [llength $line] != 4} { error "spares: unknown cluster line '$line'" }
    lappend clusters [lrange $line 1 3]
}
if {[llength $clusters] == 0 || [llength $spare_kinds] == 0} { error "spares: the plan has no clusters or no kinds" }

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc input_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} { lappend terms $iterm }
    }
    return $terms
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "spares: [$inst getName] has no output"
}

global_route -start_incremental

# CELLS
# Each cluster's cells start packed around its centre, row by row, and the legalizer moves them
# to the nearest free sites while every start cell stays locked.
set added {}
set cluster_cells [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach cluster $clusters {
    lassign $cluster name x_um y_um
    set cells {}
    set index 0
    foreach kind $spare_kinds {
        lassign $kind master count
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [find_master $master] spare_${name}_$index]
            lappend cells $inst
            incr index
        }
    }
    set inputs 0
    foreach inst $cells { incr inputs [llength [input_terms $inst]] }
    set ties {}
    for {set tie 0} {$tie < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr tie} {
        lappend ties [odb::dbInst_create $block [find_master $tie_master] spare_${name}_tie$tie]
    }

    set width 0
    foreach inst [concat $cells $ties] { incr width [[$inst getMaster] getWidth] }
    set rows [expr {max(1, int(ceil(sqrt(double($width) / $row_height))))}]
    set row_width [expr {$width / $rows + 1}]
    set x0 [expr {round($x_um * $unit) - $row_width / 2}]
    set y0 [expr {round($y_um * $unit) - $rows * $row_height / 2}]
    set dx 0; set row 0
    foreach inst [concat $cells $ties] {
        if {$dx > $row_width} { set dx 0; incr row }
        $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr dx [[$inst getMaster] getWidth]
    }
    lappend added {*}$cells {*}$ties
    dict set cluster_cells $name [list $cells $ties]
}

# LEGALIZE
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added { $inst setPlacementStatus FIRM }
check_placement

# TIES
# The inputs of a cluster, ordered by place, go to its tie cells in runs of tie_fanout, each run
# to the tie cell nearest to its first cell. Outputs stay unconnected.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_nets {}
dict for {name entry} $cluster_cells {
    lassign $entry cells ties
    set ordered [lsort -command {apply {{a b} {
        lassign [centre $a] ax ay; lassign [centre $b] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} $cells]
    set terms {}
    foreach inst $ordered { lappend terms {*}[input_terms $inst] }
    set free $ties
    set tie_index 0
    for {set first 0} {$first < [llength $terms]} {incr first $tie_fanout} {
        set run [lrange $terms $first [expr {$first + $tie_fanout - 1}]]
        lassign [centre [[lindex $run 0] getInst]] x y
        set best ""; set best_distance 1e18
        foreach tie $free {
            lassign [centre $tie] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$distance < $best_distance} { set best $tie; set best_distance $distance }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [odb::dbNet_create $block [$best getName]_net]
        [output_term $best] connect $net
        foreach iterm $run { $iterm connect $net }
        lappend tie_nets $net
    }
}
global_connect

# ROUTE THE TIE NETS
# Only the new nets have no wire, so the router leaves the finished wiring as it is.
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/spares_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set open {}
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open] > 0} { error "spares: [llength $open] tie nets have no wire: [lrange $open 0 9]" }
check_antennas -report_file $build/reports/spares_antennas.rpt

# FILL
if {$spares_last} {
    filler_placement $fill_cells
    global_connect
}
check_placement

# FIGURES
# Cells added, removed, resized and moved against the start, fill apart, and the pool by
# cluster with its cells' spread from the planned centre.
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 fill_changed 0]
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
dict set figures tie_nets [llength $tie_nets]
set out [open $build/reports/spares.figures w]
dict for {key value} $figures { puts $out "$key $value" }
close $out
puts "spares: $figures"

set out [open $build/reports/spares.tsv w]
puts $out "cluster\tplanned_x_um\tplanned_y_um\tcells\tties\tarea_um2\tfarthest_um"
foreach cluster $clusters {
    lassign $cluster name x_um y_um
    lassign [dict get $cluster_cells $name] cells ties
    set area 0.0; set farthest 0.0
    foreach inst [concat $cells $ties] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        lassign [centre $inst] x y
        set farthest [expr {max($farthest, (abs($x - $x_um * $unit) + abs($y - $y_um * $unit)) / $unit)}]
    }
    puts $out [format "%s\t%.1f\t%.1f\t%d\t%d\t%.2f\t%.1f" $name $x_um $y_um [llength $cells] [llength $ties] $area $farthest]
}
close $out

# OUTPUTS
if {!$spares_last} {
    save_stage spares
} else {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    detailed_route -check_only -output_drc $build/reports/finish_drc.rpt
    check_antennas -report_file $build/reports/finish_antennas.rpt
    write_verilog $build/final.v
    write_spef $build/$top.spef
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
    save_stage spares
    foreach name {finish final} {
        file copy -force $build/spares.odb $build/$name.odb
        file copy -force $build/spares.def $build/$name.def
    }
}
