proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus_slice {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc edge_span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

# PINS OF A RELEASED ABSTRACT
# A release that keeps an earlier release's abstract (pin_start_lef) puts every signal pin on the
# layer and rectangle that the earlier abstract gives it, because the pin placer's choice follows
# the netlist. The abstract's coordinates are those of the die, whose origin is 0 0.
if {$pin_start_lef ne ""} {
    set source [open $pin_start_lef]
    set pin ""
    set shapes [dict create]
    foreach line [split [read $source] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} { set layer ""; continue }
        if {[regexp {^  END (\S+)$} $line]} { set pin ""; continue }
        if {$pin eq ""} continue
        regexp {^\s+LAYER (\S+) ;} $line -> layer
        if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
        }
    }
    close $source
    # The shapes are written into the database as they stand, since the pin placer would round a
    # width of an odd number of database units.
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
            error "pins: $name has no single shape in $pin_start_lef"
        }
        lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $unit)} }]
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
        incr placed
    }
    puts "pins: $placed pins placed as in $pin_start_lef"
    return
}

# WEST: act_, clk, rst_n
# Band k's 256 data bits enter level with band k's SRAM pair. The handshake, clock and reset
# enter at mid-height, in the gap between bands 1 and 2.
foreach inst $act_srams {
    regexp $act_sram_pattern [$inst getName] -> band bank
    if {$bank != 0} continue
    set low [microns [[$inst getBBox] yMin]]
    set high [microns [[$inst getBBox] yMax]]
    set band_span($band) [list $low $high]
    set_io_pin_constraint -pin_names [bus_slice act_tdata [expr {256 * $band}] 256] \
        -region [edge_span left $low $high]
}
set gap_low [lindex $band_span(2) 1]
set gap_high [lindex $band_span(1) 0]
set_io_pin_constraint -pin_names {act_tvalid act_tlast act_tready clk rst_n} \
    -region [edge_span left $gap_low $gap_high]

# NORTH: wgt_
set wgt_low [microns [[[lindex $wgt_srams 0] getBBox] xMin]]
set wgt_high $wgt_low
foreach inst $wgt_srams {
    set wgt_low [expr {min($wgt_low, [microns [[$inst getBBox] xMin]])}]
    set wgt_high [expr {max($wgt_high, [microns [[$inst getBBox] xMax]])}]
}
set_io_pin_constraint -pin_names [port_names wgt_*] -region [edge_span top $wgt_low $wgt_high]

# SOUTH: res_
# Column c's result leaves under column c.
for {set column 0} {$column < 12} {incr column} {
    set_io_pin_constraint -pin_names [bus_slice res_tdata [expr {32 * $column}] 32] \
        -region [edge_span bottom [expr {$column_x($column) - $column_pitch / 2.0}] [expr {$column_x($column) + $column_pitch / 2.0}]]
}
set_io_pin_constraint -pin_names {res_tvalid res_tlast res_tready} \
    -region [edge_span bottom [expr {$column_x(5) + $column_pitch / 2.0}] [expr {$column_x(6) - $column_pitch / 2.0}]]

# EAST: ring_, scan_
# The ring takes the top 30 um of the array's east edge and the chains the rest. The scan
# enable reaches every flop, so it enters at mid-height, where its tree is shortest.
set_io_pin_constraint -pin_names [port_names ring_*] \
    -region [edge_span right [expr {$array_y1 - 30}] $array_y1]
set middle [expr {($array_y0 + $array_y1) / 2.0}]
set_io_pin_constraint -pin_names scan_en -region [edge_span right [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [concat [port_names scan_in*] [port_names scan_out*]] \
    -region [edge_span right $array_y0 [expr {$array_y1 - 30}]]

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -min_distance $pin_min_distance -min_distance_in_tracks
