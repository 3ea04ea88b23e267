source [file dirname [info script]]/common.tcl
source $flow_dir/lib/scan.tcl

# START
# Release 1.3's finished engine, with its spare pool, opened as a stage of this folder would be.
set start $::env(METAL_START)
read_libraries $corners
read_db $start/finish.odb
set ::clock_tree_built 1
read_constraints
set_layer_rules
set_route_layers
hook open

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# PATCH AND SPARES
# The change is taken between release 1.2's synthesized top and release 1.4's top mapped onto the
# pool's kinds, with gate outputs of the start tapped where they give a function the change
# needs. Each cell then gets a spare of the pool, and the result is one Tcl patch on spares.
write_verilog $build/start.v
set kit_lefs [kit_cell_lefs $vts]
set lefs [concat $kit_lefs $macro_lefs]
set libs [kit_libs SS $vts]
set lef_options [concat {*}[lmap file $lefs { list --lef $file }]]
set lib_options [concat {*}[lmap file $libs { list --liberty $file }]]
exec python3 $flow_dir/lib/change_patch.py --reuse --old $::env(METAL_OLD_SYNTH) --new $build/metal_synth/synth.v \
    --layout $build/start.v {*}$lef_options {*}$lib_options \
    --tcl $build/change_patch.tcl --summary $build/reports/change_patch.json >@ stdout

set all_lefs [concat {*}[lmap vt {L SL R} { list --lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]]
set all_libs [concat {*}[lmap file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] { list --liberty $file }]]
write_def $build/start.def
set metal_rank_um 30                    ;# a spare of another kind counts as this much further
exec python3 $flow_dir/lib/spare_map.py patch --patch $build/change_patch.tcl --out $build/reports/metal_change.tsv >@ stdout
exec python3 $flow_dir/lib/spare_map.py assign {*}$all_lefs {*}$all_libs --level $level \
    --change $build/reports/metal_change.tsv --pool $build/start.def --plan $flow_dir/$level/spares.tsv \
    --registers-first --rank-um $metal_rank_um \
    --out $build/reports/metal_assign.tsv --summary $build/reports/metal_assign.txt >@ stdout
exec python3 $flow_dir/lib/metal_plan.py --patch $build/change_patch.tcl --assign $build/reports/metal_assign.tsv \
    {*}$all_lefs --tcl $build/metal_patch.tcl >@ stdout

# EDITS
# A used spare's pins leave their tie nets and join the change's nets. No cell is added, removed,
# moved or resized.
set touched_nets [dict create]
set used {}
set registers {}
set spare_of [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
}

proc layout_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

proc find_inst {name} {
    if {[dict exists $::spare_of $name]} { set name [dict get $::spare_of $name] }
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc reference_net {kind args} {
    switch -- $kind {
        net {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block [lindex $args 0]] }
        }
        pin {
            lassign $args name pin
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "metal: no pin $name/$pin" }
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
        default { error "metal: unknown reference $kind" }
    }
    return $net
}

proc metal_cell {name spare master wanted} {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL"} { error "metal: no spare $spare for $name" }
    if {[[$inst getMaster] getName] ne $master} { error "metal: $spare is not a $master" }
    dict set ::spare_of $name $spare
    lappend ::used [list $spare $name $master $wanted]
}

proc rewire {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc metal_connect {name spare pin kind args} {
    set iterm [[$::block findInst $spare] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: no pin $spare/$pin" }
    rewire $iterm [reference_net $kind {*}$args]
}

proc metal_reconnect {name pin kind args} {
    set iterm [[find_inst $name] findITerm $pin]
    rewire $iterm [reference_net $kind {*}$args]
}

proc metal_register {spare clock} {
    lappend ::registers [list [$::block findInst $spare] $clock]
}

proc metal_unloaded {name} {
    lappend ::unloaded $name
}

set unloaded {}
global_route -start_incremental
source $build/metal_patch.tcl

# BUFFERS ON LONG NETS
# An x1 gate adds about 0.74 ps for each um of wire that it drives, and BUFx4 0.17 ps, so a new
# net that reaches further than metal_buffer_um takes a free spare buffer next to its driver,
# which then drives every load.
set metal_buffer_um 100                 ;# a new net whose loads lie further gets a spare buffer
set metal_buffer_near_um 30             ;# which must lie this near the driver
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie*_net [$net getName]])} { return 0 }
    }
    return 1
}

set buffered {}
foreach name [lsort -dictionary [dict keys $touched_nets]] {
    if {![string match change_net* $name]} continue
    set net [dict get $touched_nets $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [centre_of [$driver getInst]] dx dy
    set far 0
    foreach load $loads {
        lassign [centre_of [$load getInst]] lx ly
        set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / $unit)}]
    }
    if {$far <= $metal_buffer_um} continue
    set best ""
    set best_score 1e18
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUFx*_ASAP7_75t_* $master] || ![free_spare $inst]} continue
        lassign [centre_of $inst] bx by
        set gap [expr {(abs($bx - $dx) + abs($by - $dy)) / $unit}]
        set score [expr {$gap + ([string match BUFx4* $master] ? 0 : 15)}]
        if {$gap <= $metal_buffer_near_um && $score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        puts "metal: [$net getName] reaches [format %.1f $far] um and no free spare buffer lies within $metal_buffer_near_um um of its driver"
        continue
    }
    set driven [odb::dbNet_create $block "[$net getName]_buffered"]
    foreach load $loads { rewire $load $driven }
    rewire [$best findITerm A] $net
    rewire [$best findITerm Y] $driven
    lappend used [list [$best getName] "buffer_[$net getName]" [[$best getMaster] getName] [[$best getMaster] getName]]
    lappend buffered "[$best getName] on [$net getName], [format %.1f $far] um"
    puts "metal: [$best getName] buffers [$net getName], whose loads reach [format %.1f $far] um"
}

# CLOCK AND SCAN OF THE USED FLOPS
# A spare flop takes the leaf clock net of the nearest flop of its clock that no clock gate drives
# and that clocks no input skid register, and is stitched into the chain behind that flop.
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

set spare_flops [lmap entry $registers { lindex $entry 0 }]
set stitched {}
foreach entry $registers {
    lassign $entry cell clock
    lassign [$cell getLocation] x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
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
    if {$best eq ""} { error "metal: no flop of $clock to stitch [$cell getName] behind" }
    set clock_net [[$best findITerm CLK] getNet]
    rewire [$cell findITerm CLK] $clock_net
    rewire [$cell findITerm SE] [[$best findITerm SE] getNet]
    set previous [[$best findITerm QN] getNet]
    set successor [chain_successor $previous]
    rewire [$cell findITerm SI] $previous
    set output [[$cell findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$cell getName]_QN"]
        [$cell findITerm QN] connect $output
    }
    rewire $successor $output
    set gap [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lappend stitched "[$cell getName] behind [$best getName] on [$clock_net getName], [format %.1f $gap] um"
    puts "metal: [$cell getName] behind [$best getName] on [$clock_net getName], [format %.1f $gap] um"
}

# ROUTE THE CHANGED NETS
# Nets whose pins changed lose their wires and are routed again, the rest keep theirs. Fill stays,
# since no cell moves.
lassign [split $signal_layers -] bottom_layer top_layer
set rerouted [dict create]
proc route_touched {round} {
    foreach net [dict values $::touched_nets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set ::rerouted [$net getName] $net
    }
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/metal_drc_$round.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer
    set open {}
    foreach net [dict values $::touched_nets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open] > 0} { error "metal: [llength $open] changed nets have no wire: [lrange $open 0 9]" }
    set ::touched_nets [dict create]
}
route_touched 1

# TAPS
# A tapped net of the start whose driver has lost its setup margin hands its new loads to a free
# spare buffer next to that driver, so that the start's own paths see one buffer input in place
# of the new wires. Scan and clock pins are left out.
set metal_tap_margin 10                 ;# ps of setup slack at the driver
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/metal_1.spef
read_spef $build/metal_1.spef
set taps [dict create]
foreach entry $used {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $start_nets [$net getName]] || [string match spare_*_tie* [$net getName]]} continue
        dict lappend taps [$net getName] $iterm
    }
}
global_route -start_incremental
set tap_buffers {}
foreach name [lsort -dictionary [dict keys $taps]] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} { error "metal: the timer does not find the driver of $name" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $metal_tap_margin} continue
    lassign [centre_of [$driver getInst]] dx dy
    set best ""
    set best_score 1e18
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUFx*_ASAP7_75t_* $master] || ![free_spare $inst]} continue
        lassign [centre_of $inst] bx by
        set gap [expr {(abs($bx - $dx) + abs($by - $dy)) / $unit}]
        set score [expr {$gap + ([string match BUFx4* $master] ? 0 : 15)}]
        if {$gap <= $metal_buffer_near_um && $score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        puts "metal: tap $name has [format %.1f $slack] ps at its driver and no free spare buffer lies within $metal_buffer_near_um um of it"
        continue
    }
    set tapped [odb::dbNet_create $block "${name}_tap"]
    foreach load [dict get $taps $name] { rewire $load $tapped }
    rewire [$best findITerm A] $net
    rewire [$best findITerm Y] $tapped
    lappend used [list [$best getName] "tap_$name" [[$best getMaster] getName] [[$best getMaster] getName]]
    lappend tap_buffers "[$best getName] on $name, [format %.1f $slack] ps at the driver"
    puts "metal: [$best getName] takes the new loads of $name, which had [format %.1f $slack] ps at its driver"
}
if {[dict size $touched_nets] > 0} {
    route_touched 2
} else {
    global_route -end_incremental
}
# USED SPARES
# Every pin of a used spare and the net that the change put it on, which make check-spares holds
# the final database to.
set out [open $build/reports/metal_spares.tsv w]
puts $out "spare\tchange_cell\tmaster\tpin\tnet"
foreach entry $used {
    lassign $entry spare name master
    foreach iterm [[$block findInst $spare] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $out "$spare\t$name\t$master\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}
close $out

check_antennas -report_file $build/reports/metal_antennas.rpt

# FIGURES
# Against the start: cells added, removed, resized and moved (fill counted apart), nets whose
# pins the change moved, and the used spares by kind and cluster.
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
    if {$master ne [[$inst getMaster] getName] || !$same_place} {
        dict incr figures [expr {$fill ? "fill_changed" : ($master ne [[$inst getMaster] getName] ? "cells_resized" : "cells_moved")}]
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $now $name]} {
        dict incr figures [expr {[string match FILLER_* $name] ? "fill_changed" : "cells_removed"}]
    }
}
set new_nets 0
set existing {}
foreach name [dict keys $rerouted] {
    if {[dict exists $start_nets $name]} { lappend existing $name } else { incr new_nets }
}
dict set figures spares_used [llength $used]
dict set figures nets_new $new_nets
dict set figures nets_rewired [llength $existing]
set out [open $build/reports/metal.figures w]
dict for {key value} $figures { puts $out "$key $value" }
foreach line $stitched { puts $out "stitched $line" }
foreach line $buffered { puts $out "buffer $line" }
foreach line $tap_buffers { puts $out "tap $line" }
foreach name [lsort $existing] { puts $out "rewired $name" }
foreach name $unloaded { puts $out "unloaded $name" }
close $out
puts "metal: $figures"
foreach key {cells_added cells_removed cells_resized cells_moved fill_changed} {
    if {[dict get $figures $key] != 0} { error "metal: $key is [dict get $figures $key], and a metal-only change keeps every cell" }
}

# OUTPUTS
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
detailed_route -check_only -output_drc $build/reports/finish_drc.rpt
check_antennas -report_file $build/reports/finish_antennas.rpt
write_verilog $build/final.v
write_spef $build/$top.spef
write_abstract_lef -bloat_occupied_layers $build/$top.lef
save_stage metal
foreach name {finish final} {
    file copy -force $build/metal.odb $build/$name.odb
    file copy -force $build/metal.def $build/$name.def
}

# NETS THE ROUTER MOVED
# Every net of the start whose pins or wires differ in the final DEF, beside those the change
# rewired.
exec python3 $flow_dir/lib/rerouted_nets.py $start/finish.def $build/final.def > $build/reports/metal_rerouted.txt
set handle [open $build/reports/metal_rerouted.txt]
set moved {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "rerouted" && [lsearch -exact $existing [lindex $line 1]] < 0} { lappend moved [lindex $line 1] }
}
close $handle
set out [open $build/reports/metal.figures a]
puts $out "nets_moved_by_router [llength $moved]"
foreach name $moved { puts $out "moved $name" }
close $out
puts "metal: the router moved [llength $moved] nets of the start that the change did not rewire: $moved"
