set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    foreach side {xMin yMin xMax yMax} {
        set ${name}_$side [expr {double([$box $side]) / $unit}]
    }
}

# Bits of a port bus, by index
proc bus {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[scan [$bterm getName] {%[^[][%d]} base index] == 2 && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Track positions of a layer along one axis, in microns
proc tracks {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    lmap value [$grid getGrid$axis] { expr {double($value) / $::unit} }
}

# Positions for count pins centred on a point, one every step tracks, passing over tracks that
# fall in the keep-out ranges
proc spread {tracks centre count step {keepout {}}} {
    set nearest 0
    foreach position $tracks {
        if {$position > $centre} break
        incr nearest
    }
    set index [expr {max(0, $nearest - $count * $step / 2)}]
    set found {}
    while {[llength $found] < $count && $index < [llength $tracks]} {
        set position [lindex $tracks $index]
        set free 1
        foreach range $keepout {
            lassign $range low high
            if {$position >= $low && $position <= $high} { set free 0 }
        }
        if {$free} {
            lappend found $position
            incr index $step
        } else {
            incr index
        }
    }
    if {[llength $found] < $count} { error "pins: no room for $count pins near $centre" }
    return $found
}

proc pin_at {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Pins follow the data flow. Activations cross west to east at their PE row's height, and sums
# and weights run north to south above their PE column. Every output sits exactly opposite its
# input, so abutting tiles join with straight wires.

# ACTIVATIONS, WEST AND EAST
set act_in [bus act_in]
set act_out [bus act_out]
set row_bits [expr {[llength $act_in] / $pe_rows}]
set band [expr {($core_yMax - $core_yMin) / $pe_rows}]
set m4 [tracks M4 Y]
for {set row 0} {$row < $pe_rows} {incr row} {
    set centre [expr {$core_yMax - ($row + 0.5) * $band}]
    set bit [expr {$row * $row_bits}]
    foreach y [spread $m4 $centre $row_bits 4] {
        pin_at [lindex $act_in $bit] M4 $die_xMin $y
        pin_at [lindex $act_out $bit] M4 $die_xMax $y
        incr bit
    }
}

# CLOCK, STALL AND SCAN, WEST
# Mid-height, in the gap between the activation groups of rows 3 and 4.
set controls [concat [bus scan_in] stall clk scan_en [bus scan_out]]
set centre [expr {($core_yMin + $core_yMax) / 2}]
foreach name $controls y [spread $m4 $centre [llength $controls] 2] {
    pin_at $name M4 $die_xMin $y
}

# SUMS AND WEIGHTS, NORTH AND SOUTH
# Column c takes psum bits 24c to 24c+23 and its 10-bit weight field. The shared countdown and
# valid bits of the weight word sit between columns 2 and 3. M5 pins stay clear of the M5 straps.
set keepout {}
dict with strap_m5 {
    for {set x [expr {$core_xMin + $offset}]} {$x < $core_xMax} {set x [expr {$x + $pitch}]} {
        lappend keepout [list [expr {$x - 0.15}] [expr {$x + 2 * $width + $spacing + 0.15}]]
    }
}
set psum_in [bus psum_in]
set psum_out [bus psum_out]
set wgt_in [bus wgt_in]
set wgt_out [bus wgt_out]
set sum_bits [expr {[llength $psum_in] / $pe_columns}]
set weight_bits 10
set column [expr {($core_xMax - $core_xMin) / $pe_columns}]
set m5 [tracks M5 X]
for {set col 0} {$col < $pe_columns} {incr col} {
    set centre [expr {$core_xMin + ($col + 0.5) * $column}]
    set sums [list [expr {$col * $sum_bits}] [expr {($col + 1) * $sum_bits - 1}]]
    set weights [list [expr {$col * $weight_bits}] [expr {($col + 1) * $weight_bits - 1}]]
    set inputs [concat [lrange $psum_in {*}$sums] [lrange $wgt_in {*}$weights]]
    set outputs [concat [lrange $psum_out {*}$sums] [lrange $wgt_out {*}$weights]]
    foreach input $inputs output $outputs x [spread $m5 $centre [llength $inputs] 4 $keepout] {
        pin_at $input M5 $x $die_yMax
        pin_at $output M5 $x $die_yMin
    }
}
set shared_in [lrange $wgt_in [expr {$pe_columns * $weight_bits}] end]
set shared_out [lrange $wgt_out [expr {$pe_columns * $weight_bits}] end]
set centre [expr {($core_xMin + $core_xMax) / 2}]
foreach input $shared_in output $shared_out x [spread $m5 $centre [llength $shared_in] 4 $keepout] {
    pin_at $input M5 $x $die_yMax
    pin_at $output M5 $x $die_yMin
}
