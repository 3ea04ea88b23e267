source [file dirname [info script]]/layout_common.tcl

set limit_um 10.0                       ;# the specification's widest plain channel

set block [open_design $::env(CHECK_DB)]

# Each tile's nearest neighbour to the east and to the north, facing it over a common span
proc facing_gap {box other axis} {
    if {$axis eq "x"} {
        set overlap [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
        set gap [expr {[$other xMin] - [$box xMax]}]
    } else {
        set overlap [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
        set gap [expr {[$other yMin] - [$box yMax]}]
    }
    expr {$overlap > 0 && $gap >= 0 ? $gap : ""}
}

part channels {
    set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]} }]
    if {[llength $tiles] < 2} { error "[llength $tiles] $tile_master instances, so no channel" }
    set widths {}
    set wide {}
    foreach tile $tiles {
        foreach axis {x y} {
            set nearest ""
            foreach other $tiles {
                if {$other eq $tile} continue
                set gap [facing_gap [$tile getBBox] [$other getBBox] $axis]
                if {$gap ne "" && ($nearest eq "" || $gap < $nearest)} { set nearest $gap }
            }
            if {$nearest eq ""} continue
            set width [microns $nearest]
            lappend widths $width
            if {$width > $limit_um} {
                lappend wide [format "%s %s %.3f um" [$tile getName] [expr {$axis eq "x" ? "east" : "north"}] $width]
            }
        }
    }
    if {[llength $widths] == 0} { error "no two tiles face each other" }
    verdict channels [expr {[llength $wide] == 0}] [format "%d channels between %d tiles, %.3f to %.3f um wide, at most %.1f um%s" \
        [llength $widths] [llength $tiles] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $limit_um \
        [expr {[llength $wide] ? ": [join $wide {, }]" : ""}]]
}

finish
