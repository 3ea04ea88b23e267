source [file dirname [info script]]/common.tcl

# PATHS OF THE METAL CHANGE
# The worst setup slack at SS and hold slack at FF through each used spare's output, and at the
# inputs of the changed registers, on the finished database with the stage's extraction. One
# corner a session, as for the views.
set corner $::env(PATHS_CORNER)
read_libraries $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_layer_rules
set_route_layers
hook open
read_spef $build/${top}_$corner.spef

set handle [open $build/reports/metal_spares.tsv]
gets $handle
set pins {}
foreach line [split [read $handle] \n] {
    lassign [split $line \t] spare name master pin net
    if {$spare eq "" || $pin ni {Y QN}} continue
    lappend pins [list $spare $name $pin]
}
close $handle
set handle [open $build/change_patch.tcl]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "change_reconnect"} {
        set name [lindex $line 1]
        lappend pins [list [string map {\[ \\[ \] \\]} $name] $name [lindex $line 2]]
    }
}
close $handle

set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $build/reports/metal_paths_$corner.tsv w]
puts $out "instance\tchange_cell\tpin\t${check}_slack_ps"
set worst 1e9
foreach entry $pins {
    lassign $entry instance name pin
    set found [get_pins -quiet "$instance/$pin"]
    if {$found eq ""} { error "metal_paths: no pin $instance/$pin" }
    set slack [get_property $found slack_$check]
    if {$slack eq "" || $slack eq "INF"} { set slack inf } else { set worst [expr {min($worst, $slack)}] }
    puts $out "$instance\t$name\t$pin\t[expr {$slack eq "inf" ? "inf" : [format %.1f $slack]}]"
}
close $out
puts "metal_paths $corner: [llength $pins] pins, worst $check slack [format %.1f $worst] ps"
