source [file dirname [info script]]/common.tcl

# START
# The clusters are planned on the layout that the spare stage starts from.
read_db $::env(SPARE_PLAN_DB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

set reach ""
set pitch ""
set macro_margin 4.0                    ;# um, inside the half width of a channel between tiles
set sram_margin 8.0                     ;# um, inside the half width of a feeder band channel
set blockage_margin 6.0                 ;# um, more than a cluster spreads from its centre
set near_um 20.0                        ;# a centre needs min_registers registers this close
set min_registers 16
if {![info exists spare_kinds_file]} { set spare_kinds_file $flow_dir/$level/spares.tsv }
set in [open $spare_kinds_file]
foreach line [split [read $in] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    switch -- [lindex $line 0] {
        reach_um { set reach [lindex $line 1] }
        pitch_um { set pitch [lindex $line 1] }
    }
}
close $in
if {$reach eq "" || $pitch eq ""} { error "spare_plan: spares.tsv needs reach_um and pitch_um" }

# REGISTERS AND KEEP-OUTS
# Centres keep clear of the macros, by a wider margin at the SRAMs, whose pins and hold buffers
# fill the strip along their pin edge, and of the placement blockages over the routing channels,
# which the legalizer does not see.
set registers {}
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set margin [expr {([string match fake* [$master getName]] ? $sram_margin : $macro_margin) * $unit}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set margin [expr {$blockage_margin * $unit}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set core [$block getCoreArea]

proc inside {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return {}
}

proc in_core {x y} {
    expr {$x >= [$::core xMin] && $x <= [$::core xMax] && $y >= [$::core yMin] && $y <= [$::core yMax]}
}

# A centre in a keep-out moves to the nearest point clear of all of them, searched outward on a
# 1 um grid, since keep-outs can overlap.
proc clear {x y} {
    if {[inside $x $y] eq {} && [in_core $x $y]} { return [list $x $y] }
    set step $::unit
    for {set ring 1} {$ring <= 60} {incr ring} {
        set best {}; set best_distance 1e18
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]; set py [expr {$y + $dy * $step}]
                if {![in_core $px $py] || [inside $px $py] ne {}} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} { set best [list $px $py]; set best_distance $distance }
            }
        }
        if {$best ne {}} { return $best }
    }
    return {}
}

# CENTRES
# The core is cut into squares of the plan's pitch. A square with enough registers gets a centre
# at the median place of its registers, moved clear of the keep-outs, and kept only if registers
# stand near it, so that a spare flop finds a clock leaf close by.
set reach_dbu [expr {$reach * $unit}]
set pitch_dbu [expr {$pitch * $unit}]
set near_dbu [expr {$near_um * $unit}]
set columns [expr {max(1, int(round(double([$core dx]) / $pitch_dbu)))}]
set rows [expr {max(1, int(round(double([$core dy]) / $pitch_dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set squares [dict create]
foreach register $registers {
    lassign $register rx ry
    set column [expr {min($columns - 1, int(($rx - [$core xMin]) / $step_x))}]
    set row [expr {min($rows - 1, int(($ry - [$core yMin]) / $step_y))}]
    dict lappend squares "$row $column" $register
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set centres {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set members [dict get $squares $key]
    if {[llength $members] < $min_registers} continue
    set point [clear [median [lmap r $members { lindex $r 0 }]] [median [lmap r $members { lindex $r 1 }]]]
    if {$point eq {}} continue
    lassign $point x y
    set near 0
    foreach register $registers {
        lassign $register rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $near_dbu} { incr near }
    }
    if {$near < $min_registers} continue

    # Squares whose registers share one channel give nearly the same centre, which is taken once.
    set twin 0
    foreach other $centres {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) < $pitch_dbu / 2} { set twin 1 }
    }
    if {!$twin} { lappend centres $point }
}

# COVER
# A register out of every centre's reach is an error of the plan's pitch, not patched here.
set uncovered 0
set farthest 0.0
foreach register $registers {
    lassign $register rx ry
    set nearest 1e18
    foreach point $centres {
        lassign $point x y
        set nearest [expr {min($nearest, abs($rx - $x) + abs($ry - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $reach_dbu} { incr uncovered }
}
puts [format "spare_plan: %s %d clusters in %dx%d squares, %d registers, farthest %.1f um, %d out of reach" \
    $level [llength $centres] $columns $rows [llength $registers] [expr {$farthest / $unit}] $uncovered]
if {$uncovered > 0} { error "spare_plan: $uncovered registers lie beyond the reach of $reach um" }

set out [open $::env(SPARE_CLUSTERS) w]
puts $out "# Generated by flow/lib/spare_plan.tcl (make spare-plan) from $::env(SPARE_PLAN_SOURCE)."
set index 0
foreach point $centres {
    lassign $point x y
    puts $out [format "cluster c%02d %.1f %.1f" $index [expr {$x / $unit}] [expr {$y / $unit}]]
    incr index
}
close $out
