source [file dirname [info script]]/common.tcl

# One corner a session, because with several loaded every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set free_case_ports {}

# The SDC scales the SRAMs' typical view by the role of the corner, as sign-off does.
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

# The view must not count a driving cell into its arcs, so those lines are left out of the SDC.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set sdc $build/views.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $out

open_stage finish

# A gate whose inputs share one signal is timed one input at a time, as in sign-off.
hook views

# LIBERTY AND PARASITICS
# The kit's extraction rules hold one model, so the slow and the fast SPEF rest on the same
# nominal RC.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${top}_$corner $build/${top}_$corner.lib

# SETUP AND HOLD TABLES
# The writer's setup and hold tables are replaced by the timer's own figures.
source [file dirname [info script]]/tables.tcl
retime_tables $build/${top}_$corner.lib

# MACRO PERIODS
# The written minimum_period covers the paths between this level's own registers and through its
# macros' arcs, but not the paths inside a hardened block, which its own view states as a
# minimum_period group. Each clock port takes the largest such figure of the blocks it clocks.
set block_periods [dict create]
if {[dict exists $macro_libs $corner]} {
    foreach file [dict get $macro_libs $corner] {
        set source [open $file]
        set cell ""
        set pin ""
        set kind ""
        foreach line [split [read $source] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set kind ""; continue }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind
            if {$kind eq "minimum_period" && [regexp {values\s*\(\s*"([-\d.eE+]+)"} $line -> value]} {
                dict set block_periods $cell $pin $value
            }
        }
        close $source
    }
}

set port_periods [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_periods $master]} continue
    dict for {pin value} [dict get $block_periods $master] {
        foreach clock [get_property [get_pins [$inst getName]/$pin] clocks] {
            foreach port [get_property $clock sources] {
                set name [get_full_name $port]
                if {![dict exists $port_periods $name] || [dict get $port_periods $name] < $value} {
                    dict set port_periods $name $value
                }
            }
        }
    }
}

if {[dict size $port_periods] > 0} {
    set file $build/${top}_$corner.lib
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set pin ""
    set kind ""
    set raised {}
    set seen {}
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set kind "" }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind
        if {$kind eq "minimum_period" && [dict exists $port_periods $pin]
                && [regexp {^(.*values\s*\(\s*")([-\d.eE+]+)(".*)$} $line -> head value tail]} {
            set block [dict get $port_periods $pin]
            if {$block > $value} {
                set line "$head$block$tail"
                lappend raised "$pin $value to $block"
            }
            lappend seen $pin
        }
        lappend edited $line
    }
    foreach pin [dict keys $port_periods] {
        if {$pin ni $seen} { error "views: $file has no minimum_period at clock port $pin" }
    }
    set out [open $file w]
    puts -nonewline $out [join $edited \n]
    close $out
    puts "views: minimum_period raised to the blocks' own: [join [lsort -unique $raised] {, }]"
}
if {$corner in {SS FF}} {
    write_spef $build/${top}_$corner.spef
}

# ABSTRACT
# Written once, from the slow session, for the hand-off alone. The level above keeps reading the
# finish stage's LEF, so its stamps do not change. Clock ports are marked as clocks for the
# integrator's tree, and every cut layer between two blocked metals is blocked too, since the
# abstract leaves the cut layers open.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            [$block findBTerm [get_full_name $port]] setSigType CLOCK
        }
    }
    set lef $build/${top}_abstract.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set source [open $lef]
    set text [read $source]
    close $source
    set blocked [regexp -all -inline {LAYER (\S+) ;\n\s+RECT} [lindex [regexp -inline {\n  OBS\n.*\n  END\n} $text] 0]]
    set blocked [lmap {match layer} $blocked { set layer }]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set rect [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap side {xMin yMin xMax yMax} { expr {double([$die $side]) / $unit} }]]
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set below [$layer getLowerLayer]
        set above [$layer getUpperLayer]
        if {$below eq "NULL" || $above eq "NULL"} continue
        if {[$below getName] in $blocked && [$above getName] in $blocked} {
            append cuts "    LAYER [$layer getName] ;\n     $rect\n"
        }
    }
    if {![regsub {\n  END\nEND } $text "\n$cuts  END\nEND " text]} {
        error "views: no obstruction section in $lef"
    }
    set out [open $lef w]
    puts -nonewline $out $text
    close $out
    puts "views: abstract blocks [llength $blocked] layers and [regexp -all {LAYER} $cuts] cut layers"
}
