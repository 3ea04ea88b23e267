# The flow's own settings for LEVEL, as the layout stages see them
source [file dirname [info script]]/../flow/lib/common.tcl

set failures 0

# RESULTS
proc verdict {name ok text} {
    puts [format "%s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
    return $ok
}

proc note {name text} {
    puts [format "---- %-11s %s" $name $text]
}

# A part that raises an error fails, and the next part still runs.
proc part {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "cannot run: $message"
    }
}

proc finish {} {
    set what "[file rootname [file tail [info script]]] $::level"
    if {$::failures > 0} {
        puts "$what: FAIL ($::failures failed)"
        exit 1
    }
    puts "$what: PASS"
    exit 0
}

# DESIGN
# A DEF needs the kit's LEFs and the level's macro LEFs first. CHECK_LEFS replaces the macro
# LEFs, so that a small test case can bring its own abstract. A design that cannot be read
# ends the check as a failure.
proc open_design {path} {
    if {[catch {read_design $path} block]} {
        verdict design 0 "cannot run: $block"
        finish
    }
    note design "$::level from $path"
    return $block
}

proc read_design {path} {
    if {![file exists $path]} { error "no file $path" }
    if {[file extension $path] eq ".def"} {
        set lefs $::macro_lefs
        if {[info exists ::env(CHECK_LEFS)]} { set lefs $::env(CHECK_LEFS) }
        read_lef [kit_tech_lef]
        foreach file [concat [kit_cell_lefs $::vts] $lefs] { read_lef $file }
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$path holds no design" }
    return $block
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Fill, decap, taps and end caps
proc physical_only {master} {
    if {[$master isFiller] || [$master isEndCap]} { return 1 }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 1 }
    regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]
}

# Placed standard-cell area over the core box, physical-only cells left out
proc utilization {block} {
    set cells 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        if {![$inst isPlaced]} { incr unplaced }
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    list [expr {$cells / $area}] $cells $area $unplaced
}

# Placed standard cells of the tile, as a share of the core. The floorplan sizes the core for
# 72% of the cells after the scan swap, and placement adds port buffers and repair cells. Below
# 70% the outline is larger than that start asks for. Above 80% the clock tree and hold repair
# that follow (4% more on this tile) would take the routed tile past 84%, well above the 78%
# at which it routes cleanly now.
set utilization_band {0.70 0.80}
