source [file dirname [info script]]/layout_common.tcl

set rail $::env(IR_FEED_RAIL)
set out $::env(IR_FEED_OUT)
set feeds $::env(IR_FEED_FEEDS)

set block [open_design $::env(CHECK_DB)]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# LAYER RESISTANCE
# The kit's setRC.tcl gives kohm per um of a minimum-width wire and kohm per cut, and the
# technology LEF gives none. M8, M9 and Pad take M7's sheet resistance and V9 takes V8's, as
# sign-off does, since the kit states nothing above M7 and V8.
set stream [open $::kit_dir/setRC.tcl]
set rules [read $stream]
close $stream
set ohms {}
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+)} $rules] {
    dict set ohms $layer [expr {$kohms * 1000 * [microns [[$tech findLayer $layer] getWidth]]}]
}
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rules] {
    dict set ohms $layer [expr {$kohms * 1000}]
}
foreach {layer like} {M8 M7 M9 M7 Pad M7 V9 V8} {
    dict set ohms $layer [dict get $ohms $like]
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
note layers [join [lmap {layer value} $ohms { format %s=%.3g $layer $value }]]

# SUPPLY
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_FEED_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# INSTANCE POWER
# The power list names instances without the escapes that the database keeps.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set stream [open $::env(IR_FEED_POWERS)]
set total 0.0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $instances $name]} {
        verdict power 0 "cannot run: no instance $name in the layout"
        finish
    }
    set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
    set total [expr {$total + $watts}]
}
close $stream
note power [format "%.2f mW on the instances" [expr {$total * 1000}]]

# STRAPS
# A net is fed over the shapes of its pins. The pins become plain wires here, so that each feed
# below can put its own source pin on them.
set net [$block findNet $rail]
set port [lindex [$net getBTerms] 0]
set wire [odb::dbSWire_create $net ROUTED]
set straps {}
foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_create $wire {*}$shape STRIPE
            lappend straps $shape
        }
        odb::dbBPin_destroy $pin
    }
}
if {[llength $straps] == 0} {
    verdict straps 0 "cannot run: $rail has no pin shapes"
    finish
}
note straps "$rail: [llength $straps] pin shapes on [lsort -unique [lmap shape $straps { [lindex $shape 0] getName }]]"

# FEED POINTS
# A pitch P feeds every strap at points P apart, centred along it, so that each end is within
# P/2 of a point. P@O moves the points O um along the strap, and P@O for several O shows how much
# the drop depends on where the chip's points fall. A point is a square as wide as the strap.
proc points_along {shape pitch offset} {
    lassign $shape layer x0 y0 x1 y1
    if {$y1 - $y0 <= $x1 - $x0} { error "strap at [microns $x0] [microns $y0] is not vertical" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {$x1 - $x0}]
    set step [expr {round($pitch * $dbu)}]
    set count [expr {int(ceil(double($y1 - $y0) / $step))}]
    set first [expr {($y0 + $y1) / 2 - ($count - 1) * $step / 2 + round($offset * $dbu)}]
    set first [expr {$first - (($first - $y0) / $step) * $step}]
    set boxes {}
    for {set middle $first} {$middle <= $y1} {incr middle $step} {
        set bottom [expr {max($y0, $middle - $width / 2)}]
        set top [expr {min($y1, $bottom + $width)}]
        lappend boxes [list $layer $x0 [expr {$top - $width}] $x1 $top]
    }
    return $boxes
}

# Bumps P apart in both directions, the ground rail's shifted by P/2 along x from the power
# rail's. A bump 16 um across feeds each strap of its rail whose centre line passes under it, at
# the bump's row.
proc bump_points {shapes pitch ground} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {round($pitch * $dbu)}]
    set reach [expr {round(8.0 * $dbu)}]
    set die [[ord::get_db_block] getDieArea]
    set start [expr {$ground ? $step : $step / 2}]
    set boxes {}
    for {set y [expr {$step / 2}]} {$y < [$die yMax]} {incr y $step} {
        for {set x $start} {$x < [$die xMax]} {incr x $step} {
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {abs(($x0 + $x1) / 2 - $x) >= $reach || $y < $y0 || $y > $y1} continue
                set half [expr {($x1 - $x0) / 2}]
                lappend boxes [list $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
            }
        }
    }
    return $boxes
}

# Crossings of a strap with the M8 straps of its rail, where its V8 arrays are. cK feeds every Kth
# crossing from the south end, and cK@J starts at crossing J.
proc crossings_of {shape rows} {
    lassign $shape layer x0 y0 x1 y1
    set boxes {}
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        if {$row_x0 < $x1 && $row_x1 > $x0 && $row_y0 >= $y0 && $row_y1 <= $y1} {
            lappend boxes [list $layer $x0 $row_y0 $x1 $row_y1]
        }
    }

    # Pieces of one M8 strap that overlap make a single crossing
    set crossings {}
    foreach box [lsort -integer -index 2 $boxes] {
        if {[llength $crossings] > 0 && [lindex $box 2] <= [lindex $crossings end 4]} continue
        lappend crossings $box
    }
    return $crossings
}

proc feed_boxes {feed shapes ground} {
    if {$feed eq "pins"} { return $shapes }
    if {[regexp {^c(\d+)(@(\d+))?$} $feed -> every - start]} {
        if {$start eq ""} { set start 0 }
        set boxes {}
        foreach shape $shapes {
            set crossings [crossings_of $shape $::rows]
            if {[llength $crossings] == 0} { error "no M8 strap crosses the strap at [microns [lindex $shape 1]] um" }
            for {set index $start} {$index < [llength $crossings]} {incr index $every} {
                lappend boxes [lindex $crossings $index]
            }
        }
        return $boxes
    }
    if {[regexp {^bumps([\d.]+)$} $feed -> pitch]} { return [bump_points $shapes $pitch $ground] }
    if {![regexp {^([\d.]+)(@([\d.]+))?$} $feed -> pitch - offset] || $pitch <= 0} {
        error "feed $feed is not pins, bumpsP, cK, cK@J, P or P@O"
    }
    if {$offset eq ""} { set offset 0 }
    concat {*}[lmap shape $shapes { points_along $shape $pitch $offset }]
}

# M8 straps of the rail, the wires that the crossing feeds sit on. Short M8 pieces that join the
# tiles' and SRAMs' own straps are left out, so that the crossings keep the mesh pitch.
set rows {}
set strap_layer [lindex $straps 0 0]
set row_layer [[$strap_layer getLowerLayer] getLowerLayer]
set half_die [expr {[[$block getDieArea] dx] / 2}]
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $row_layer} continue
        if {[$sbox getDX] > $half_die && [$sbox getDX] > [$sbox getDY]} {
            lappend rows [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set counts [lsort -integer -unique [lmap shape $straps { llength [crossings_of $shape $rows] }]]
note rows "$rail: [llength $rows] strap pieces on [$row_layer getName], [join $counts " or "] crossings a strap"

# ANALYSIS
# Each feed writes its node voltages, and the worst drop is read from that file.
set ground [expr {[$net getSigType] eq "GROUND"}]
foreach feed $feeds {
    if {[catch {feed_boxes $feed $straps $ground} boxes]} {
        verdict feed 0 "cannot run: $boxes"
        finish
    }
    set pin [odb::dbBPin_create $port]
    foreach box $boxes { odb::dbBox_create $pin {*}$box }
    $pin setPlacementStatus FIRM
    note feed "$rail $feed: [llength $boxes] sources"
    analyze_power_grid -net $rail -voltage_file $out/${rail}_$feed.voltage.csv
    odb::dbBPin_destroy $pin
}
finish
