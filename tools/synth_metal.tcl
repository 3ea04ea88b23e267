# SETTINGS
# The level's own synthesis script, with every kit cell that SYNTH_ONLY_CELLS does not list
# barred and that file's late derate, writing into BUILD_DIR.
set handle [open $::env(SYNTH_ONLY_CELLS)]
set metal_cells [regexp -all -inline {\S+} [regsub -all {#[^\n]*} [read $handle] {}]]
close $handle
set metal_derate [lindex $metal_cells [expr {[lsearch -exact $metal_cells late_derate] + 1}]]
if {[lsearch -exact $metal_cells late_derate] < 0 || ![string is double -strict $metal_derate]} {
    error "$::env(SYNTH_ONLY_CELLS) gives no late_derate"
}
file mkdir $::env(BUILD_DIR)

# OVERRIDES
rename set_dont_use kit_set_dont_use
proc set_dont_use {cells} {
    set barred $cells
    foreach cell [get_lib_cells *] {
        set name [get_property $cell name]
        if {[string match *_ASAP7_75t_* $name] && [lsearch -exact $::metal_cells $name] < 0} { lappend barred $name }
    }
    kit_set_dont_use [lsort -unique $barred]
}

rename set_timing_derate kit_set_timing_derate
proc set_timing_derate {args} {
    if {[lsearch -exact $args -late] >= 0} { set args [lreplace $args end end $::metal_derate] }
    kit_set_timing_derate {*}$args
}

source tools/synth.tcl
