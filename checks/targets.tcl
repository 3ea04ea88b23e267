source [file dirname [info script]]/layout_common.tcl

# TARGETS BY LEVEL
# Port edges by name pattern, the first match counting
set edges(ssa_tile) {
    act_in* west  act_out* east
    psum_in* north  wgt_in* north  psum_out* south  wgt_out* south
    stall west  clk west  scan_* west
}
set edges(ssa_engine) {
    act_* west  wgt_* north  res_* south  ring_* east  scan_* east  clk west  rst_n west
}
# Outputs that sit exactly opposite their inputs, and the axis they share
set opposite(ssa_tile) {act_in act_out y  psum_in psum_out x  wgt_in wgt_out x}
set opposite(ssa_engine) {}

set top_signal_layer(ssa_tile) M6
set top_signal_layer(ssa_engine) M7
set power_layers(ssa_tile) {}
set power_layers(ssa_engine) {M8 M9}
set supply_pin_layer(ssa_tile) M6
set supply_pin_layer(ssa_engine) M9

set chains(ssa_tile) 4
set chains(ssa_engine) 48
set chains_per_tile 4
set max_chain(ssa_tile) {}              ;# four chains, fixed by the tile's ports
set max_chain(ssa_engine) 1000

set keepout_um 2.0                      ;# rows are cut this far from every macro
set sram_orientations {R0 MY}

set block [open_design $::env(CHECK_DB)]
set die [$block getDieArea]

proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    join $shown ", "
}

# A pin on a net that only a tie cell drives
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_bterms {block} {
    lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }
}

proc macros_of {block} {
    lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# OUTLINE
part outline {
    set polygon [$block getDieAreaPolygon]
    set core [$block getCoreArea]
    set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] \
                      && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
    verdict outline [expr {[$polygon isRect] && $inside}] [format "die %.3f x %.3f um, %s, core %s the die" \
        [microns [$die dx]] [microns [$die dy]] [expr {[$polygon isRect] ? "a rectangle" : "not a rectangle"}] \
        [expr {$inside ? "inside" : "outside"}]]
}

# UTILIZATION
part utilization {
    lassign [utilization $block] share cells area unplaced
    set text [format "%.1f%% placed (%.1f um2 of cells in a %.1f um2 core)" [expr {100 * $share}] $cells $area]
    if {$unplaced > 0} {
        verdict utilization 0 "$unplaced cells are not placed"
    } elseif {$level eq "ssa_tile"} {
        lassign $utilization_band low high
        verdict utilization [expr {$share >= $low && $share <= $high}] \
            [format "%s, band %.0f to %.0f%%" $text [expr {100 * $low}] [expr {100 * $high}]]
        note start "the start utilization is judged by make check-start"
    } else {
        note utilization "$text, no target at this level"
    }
}

# KEEP-OUTS
part keepouts {
    set macros [macros_of $block]
    if {[llength $macros] == 0} {
        note keepouts "no macros at this level"
    } else {
        set halo [expr {round($keepout_um * [$block getDbUnitsPerMicron])}]
        set closest ""
        set offenders {}
        foreach macro $macros {
            set box [$macro getBBox]
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                set dx [expr {max([$box xMin] - [$rbox xMax], [$rbox xMin] - [$box xMax], 0)}]
                set dy [expr {max([$box yMin] - [$rbox yMax], [$rbox yMin] - [$box yMax], 0)}]
                set gap [expr {max($dx, $dy)}]
                if {$closest eq "" || $gap < $closest} { set closest $gap }
                if {$gap < $halo} { lappend offenders "[$row getName] by [$macro getName]" }
            }
        }
        verdict keepouts [expr {[llength $offenders] == 0}] [format "%d macros, closest row %.3f um away, at least %.1f um%s" \
            [llength $macros] [microns $closest] $keepout_um [expr {[llength $offenders] ? ": [some $offenders]" : ""}]]
    }
}

# PIN SIDES
part pins {
    set wrong {}
    set count 0
    foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        set want ""
        foreach {pattern edge} $edges($level) {
            if {[string match $pattern $name]} { set want $edge; break }
        }
        set sides {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} { lappend sides west }
                if {[$box xMax] >= [$die xMax]} { lappend sides east }
                if {[$box yMax] >= [$die yMax]} { lappend sides north }
                if {[$box yMin] <= [$die yMin]} { lappend sides south }
            }
        }
        set sides [lsort -unique $sides]
        if {$want eq "" || $sides ne $want} {
            lappend wrong "$name on [expr {$sides eq "" ? "no edge" : $sides}] (wants [expr {$want eq "" ? "a rule" : $want}])"
        }
        incr count
    }
    verdict pins [expr {[llength $wrong] == 0}] "$count signal pins, [llength $wrong] off their edge[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"

    foreach {input output axis} $opposite($level) {
        set moved {}
        set pairs 0
        foreach bterm [$block getBTerms] {
            if {![regexp "^$input\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} continue
            set other [$block findBTerm "$output\[$bit\]"]
            if {$other eq "NULL"} { lappend moved "$output\[$bit\] missing"; continue }
            set here [center [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
            set there [center [lindex [[lindex [$other getBPins] 0] getBoxes] 0]]
            set index [expr {$axis eq "x" ? 0 : 1}]
            if {[lindex $here $index] != [lindex $there $index]} { lappend moved "$output\[$bit\]" }
            incr pairs
        }
        verdict pins [expr {$pairs > 0 && [llength $moved] == 0}] \
            "$pairs $output pins at the $axis of their $input pin, [llength $moved] not[expr {[llength $moved] ? ": [some $moved]" : ""}]"
    }
}

# MACRO ORIENTATION
# The logic of an SRAM is the placed cells on its signal nets that lie beside it, level with it.
# Most of them must be on its pin edge. Nets of more than 64 pins (the clock and the enables)
# are left out, since their cells lie everywhere.
part macros {
    set srams [expr {[info exists sram_masters] ? $sram_masters : {}}]
    set checked 0
    set wrong {}
    foreach macro [macros_of $block] {
        set master [[$macro getMaster] getName]
        set orientation [$macro getOrient]
        if {[info exists tile_master] && $master eq $tile_master} {
            if {$orientation ne "R0"} { lappend wrong "[$macro getName] in $orientation (tiles stay R0)" }
            incr checked
            continue
        }
        if {$master ni $srams} continue
        incr checked
        if {$orientation ni $sram_orientations} {
            lappend wrong "[$macro getName] in $orientation"
            continue
        }
        set box [$macro getBBox]
        lassign [center $box] middle
        set pin_x 0.0
        set pins 0
        set beside [dict create east 0 west 0]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin_x [expr {$pin_x + [lindex [center [$iterm getBBox]] 0]}]
            incr pins
            if {[llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
                lassign [center [$inst getBBox]] x y
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                dict incr beside [expr {$x > $middle ? "east" : "west"}]
            }
        }
        set pin_side [expr {$pins > 0 && $pin_x / $pins > $middle ? "east" : "west"}]
        set far_side [expr {$pin_side eq "east" ? "west" : "east"}]
        if {[dict get $beside $pin_side] <= [dict get $beside $far_side]} {
            lappend wrong "[$macro getName] ($orientation, pins $pin_side) has [dict get $beside $far_side] of\
                [expr {[dict get $beside east] + [dict get $beside west]}] cells beside it $far_side"
        }
    }
    if {$checked == 0} {
        note macros "no SRAMs or tiles at this level"
    } else {
        verdict macros [expr {[llength $wrong] == 0}] "$checked macros, SRAMs in [join $sram_orientations { or }] with most of their logic on the pin edge[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"
    }
}

# SCAN CHAINS
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[repeater $driver]} {
            set net [[lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
        } else {
            break
        }
    }
    return ?
}

# Stops that a net reaches through repeaters: flop scan inputs, tile scan inputs, scan-out ports
proc chain_stops {net} {
    set stops {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out\\\[*" [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp "^$::scan_in\\\[(\\d+)\\\]$" $pin -> bit]} {
                lappend stops [list tile $inst $bit]
            } elseif {[repeater $inst]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $stops
}

proc flop_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

part scan {
    set plan 0
    foreach group $scan_groups { incr plan [lindex $group 2] }
    set tiles 0
    foreach macro [macros_of $block] {
        if {[info exists tile_master] && [[$macro getMaster] getName] eq $tile_master} { incr tiles }
    }
    incr plan [expr {$tiles * $chains_per_tile}]
    verdict scan_plan [expr {$plan == $chains($level)}] "the flow stitches $plan chains ($tiles tiles), target $chains($level)"

    # A spare flop whose clock is tied waits for a metal change to join a clock leaf and a chain.
    set scan_flops {}
    set plain_flops {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [tied [$inst findITerm CLK]]} {
            lappend spare_flops [$inst getName]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            dict set scan_flops $inst 0
        } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
            lappend plain_flops [$inst getName]
        }
    }

    set ports [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match "$scan_in\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]} }]]
    set lengths {}
    set through_tiles 0
    set bad {}
    set clocks {}
    foreach port $ports {
        regexp {\[(\d+)\]} $port -> index
        set net [[$block findBTerm $port] getNet]
        set length 0
        set tile_segments 0
        set domains {}
        set end ""
        while {1} {
            set stops [chain_stops $net]
            if {[llength $stops] != 1} {
                lappend bad "chain $index [expr {[llength $stops] ? "forks" : "is open"}] after $length flops"
                break
            }
            lassign [lindex $stops 0] kind what bit
            if {$kind eq "port"} {
                set end $what
                break
            } elseif {$kind eq "tile"} {
                incr tile_segments
                lappend domains [clock_root [$what findITerm clk]]
                set net [[$what findITerm "$scan_out\[$bit\]"] getNet]
            } else {
                if {[dict get $scan_flops $what] > 0} { lappend bad "chain $index meets [$what getName] again"; break }
                dict set scan_flops $what 1
                incr length
                lappend domains [clock_root [$what findITerm CLK]]
                set net [flop_output $what]
            }
        }
        if {$end eq ""} continue
        set domains [lsort -unique $domains]
        if {$end ne "$scan_out\[$index\]"} { lappend bad "chain $index ends on $end" }
        if {[llength $domains] != 1 || $domains eq "?"} { lappend bad "chain $index is clocked by [join $domains { and }]" }
        if {$max_chain($level) ne "" && $length > $max_chain($level)} { lappend bad "chain $index has $length flops" }
        if {$tile_segments == 0} {
            lappend lengths $length
        } else {
            incr through_tiles
        }
        foreach domain $domains { dict incr clocks $domain }
    }
    set loose [lmap {inst used} $scan_flops { expr {$used ? [continue] : [$inst getName]} }]

    note scan "[llength $spare_flops] spare flops with a tied clock on no chain"
    verdict scan [expr {[llength $ports] == $chains($level)}] "[llength $ports] scan-in ports, target $chains($level)"
    verdict scan [expr {[llength $plain_flops] == 0 && [llength $loose] == 0}] \
        "[dict size $scan_flops] scan flops, [llength $loose] on no chain, [llength $plain_flops] flops without scan[expr {[llength $loose] + [llength $plain_flops] ? ": [some [concat $loose $plain_flops]]" : ""}]"
    set span [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
    set bound [expr {$max_chain($level) eq "" ? "" : " (at most $max_chain($level))"}]
    verdict scan [expr {[llength $bad] == 0}] "[llength $lengths] chains of this level's flops, $span$bound,\
        $through_tiles through tiles, clocks [dict keys $clocks][expr {[llength $bad] ? ": [some $bad]" : ""}]"
}

# ROUTING LAYERS
proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    $layer getRoutingLevel
}

part layers {
    set limit [layer_level $top_signal_layer($level)]
    set wrong {}
    foreach {use range} [list signal $signal_layers clock $clock_layers] {
        set high [lindex [split $range -] end]
        if {[layer_level $high] > $limit} { lappend wrong "$use routing up to $high" }
    }
    foreach bterm [signal_bterms $block] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    verdict layers [expr {[llength $wrong] == 0}] "signals and clocks on M1 to $top_signal_layer($level)[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"

    set grid {}
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict incr grid [[$box getTechLayer] getName] }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend pins [[$box getTechLayer] getName] }
            }
        }
    }
    set grid_layers [lsort -dictionary [dict keys $grid]]
    set pins [lsort -unique $pins]
    set wrong {}
    if {[llength $grid_layers] == 0} { lappend wrong "no power grid" }
    foreach layer $power_layers($level) {
        if {$layer ni $grid_layers} { lappend wrong "no straps on $layer" }
    }
    if {[llength $power_layers($level)] == 0} {
        foreach layer $grid_layers {
            if {[layer_level $layer] > $limit} { lappend wrong "grid on $layer" }
        }
    }
    if {$pins ne $supply_pin_layer($level)} { lappend wrong "supply pins on [expr {$pins eq {} ? {nothing} : $pins}]" }
    verdict layers [expr {[llength $wrong] == 0}] "power grid on $grid_layers, supply pins on $pins[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"
}

finish
