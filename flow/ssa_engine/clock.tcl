set block [ord::get_db_block]

# TREE QUERIES
proc net_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    foreach iterm $inputs {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    }
    return ""
}

# The clock port behind a net of the tree, through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [clock_input [$driver getInst]]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

proc tree_buffer {inst} {
    string match clkbuf* [$inst getName]
}

# True where a clock gate stands between the net and its port
proc gated {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} { return 1 }
        set input [clock_input [$driver getInst]]
        if {$input eq ""} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' macro tree and clock them far from their
# registers, so their clock pins leave the clock net here and join the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        set port [clock_port [$iterm getNet]]
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins] > 0} {
        lappend sram_clock_pins [list $inst $port $pins]
    }
}
puts "clock: [llength $sram_clock_pins] SRAMs held out of the tree"

# CLOCK TREE
# Skew is bounded, or the tree builder spends it on data paths. The tiles are sinks with their
# own insertion delay from their views, so the tree reaches their clock pins early by it.
set buffers [lmap size $clock_buffer_sizes { kit_cell BUFx$size [lindex $vts 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [kit_cell BUFx$clock_root_size [lindex $vts 0]] \
    -max_skew $clock_skew -max_slew $clock_slew -sink_clustering_size $clock_cluster

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own on the net that feeds the leaf buffers' parent nearest to
# it, which clocks the SRAM about one buffer delay (25 ps) before its registers. Their 50 ps
# input hold is met that way rather than by hold buffers. The own buffer keeps the SRAM's
# 25 fF clock pin off the tree, which would otherwise slow every register under that branch.
set leaves {}
foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} continue
    set net [[net_output $inst] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength [lmap load $loads { expr {[tree_buffer $load] || [[$load getMaster] isBlock] ? $load : [continue]} }]] > 0} continue
    lappend leaves [list $inst [clock_port $net]]
}

set buffer_master [[ord::get_db] findMaster [kit_cell BUFx4 [lindex $vts 0]]]
set index 0
foreach entry $sram_clock_pins {
    lassign $entry sram port pins
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf buffer leaf_port
        if {$leaf_port ne $port} continue
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no leaf buffer of $port for [$sram getName]"
    }

    # Climb from the leaf's input net by the number of levels asked for, and on above any
    # register clock gate, which would stop the SRAM with its registers. The SRAM then takes its
    # clock near the arrival of the registers around it, a level or two early.
    set source [[clock_input $best] getNet]
    for {set level 1} {$level < $sram_clock_levels} {incr level} {
        set driver [net_driver $source]
        if {$driver eq "" || ![tree_buffer [$driver getInst]]} break
        set source [[clock_input [$driver getInst]] getNet]
    }
    while {[gated $source]} {
        set driver [net_driver $source]
        set source [[clock_input [$driver getInst]] getNet]
    }

    # The buffer stands just outside the SRAM's pin edge.
    set edge [$sram getBBox]
    set gap [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    if {$x - [$edge xMin] > [$edge xMax] - $x} {
        set buffer_x [expr {[$edge xMax] + $gap}]
    } else {
        set buffer_x [expr {[$edge xMin] - $gap - [$buffer_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
