source [file dirname [info script]]/common.tcl

# START PATHS THROUGH THE TAPPED NETS
# For each net of the start that release 1.4's change taps, the worst setup slack at SS or hold
# slack at FF over the start's own loads of that net, and at its driver, on the finished database
# in TAP_LAYOUT (release 1.3's or 1.4's) with that layout's extraction. The change's own paths
# end at spare pins, which are left out, so the loads' slack is the start's alone. One corner a
# session, as for the views.
set corner $::env(PATHS_CORNER)
set layout $::env(TAP_LAYOUT)
read_libraries $corner
read_db $layout/final.odb
set ::clock_tree_built 1
read_constraints
set_layer_rules
set_route_layers
hook open
read_spef $layout/${top}_$corner.spef
set block [ord::get_db_block]

set handle [open $::env(TAP_SPARES)]
gets $handle
set nets {}
foreach line [split [read $handle] \n] {
    lassign [split $line \t] spare name master pin net
    if {$spare eq "" || $pin in {Y QN CLK SE SI} || [string match change_net* $net] || [string match spare_*_tie* $net]} continue
    set net [regsub {_tap$} $net ""]
    if {$net ni $nets} { lappend nets $net }
}
close $handle

proc pin_name {iterm} {
    return "[string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(TAP_OUT) w]
puts $out "net\tdriver\tloads\tdriver_${check}_slack_ps\tloads_${check}_slack_ps"
foreach name [lsort -dictionary $nets] {
    set driver -
    set driver_slack inf
    set loads 0
    set worst inf
    foreach net_name [list $name ${name}_tap] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} continue
            set pin [get_pins -quiet [pin_name $iterm]]
            if {$pin eq ""} { error "tap_paths: no pin [pin_name $iterm]" }
            set slack [get_property $pin slack_$check]
            if {[$iterm isOutputSignal]} {
                set driver [pin_name $iterm]
                set driver_slack $slack
                continue
            }
            incr loads
            if {$slack ne "" && $slack ne "INF" && ($worst eq "inf" || $slack < $worst)} { set worst $slack }
        }
    }
    if {$driver eq "-"} {
        set ports [[$block findNet $name] getBTerms]
        if {[llength $ports] != 1} { error "tap_paths: $name has no driver in $layout" }
        set driver [[lindex $ports 0] getName]
        set driver_slack [get_property [get_ports $driver] slack_$check]
    }
    set format_slack {{value} { expr {$value in {"" INF inf} ? "inf" : [format %.1f $value]} }}
    puts $out "$name\t$driver\t$loads\t[apply $format_slack $driver_slack]\t[apply $format_slack $worst]"
}
close $out
puts "tap_paths $corner: [llength $nets] tapped nets of the start in $layout"
