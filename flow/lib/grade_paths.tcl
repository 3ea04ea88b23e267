# FAILING PATHS OF A FINISHED LAYOUT
# The layout's folder may be another build's, so it is only read.
set grade_name grade_paths
proc fail {message} {
    puts "$::grade_name: FAIL, $message"
    exit 1
}
foreach variable {GRADE_LAYOUT GRADE_LEVEL GRADE_SDC GRADE_CORNER GRADE_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set level $::env(GRADE_LEVEL)
set out $::env(GRADE_OUT)
set grade_name "grade_paths $level $::env(GRADE_CORNER)"

# INPUTS
set layout [file normalize $::env(GRADE_LAYOUT)]
set grade_sdc [file normalize $::env(GRADE_SDC)]
set database $layout/$level/final.odb
foreach file [list $database $grade_sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# The level's settings want a build folder and, at the top, the tile's views. Both are pointed
# here, so that nothing is written into the layout's folder.
file mkdir $out
set ::env(LEVEL) $level
set ::env(BUILD_DIR) $out
set ::env(TILE_VIEWS) $layout/ssa_tile
if {[catch {source [file dirname [info script]]/common.tcl} message]} { fail "cannot set up $level: $message" }
source [file dirname [info script]]/grade_ends.tcl

# The level's settings use the name corner too, so it is taken after them.
set corner $::env(GRADE_CORNER)
if {$corner ni {SS FF}} { fail "corner $corner has no SPEF, only SS and FF do" }
set spef $layout/$level/${level}_$corner.spef
if {![file readable $spef]} { fail "cannot read $spef" }
if {[dict exists $macro_libs $corner]} {
    foreach file [dict get $macro_libs $corner] {
        if {![file readable $file]} { fail "cannot read $file" }
    }
}
# Endpoints are listed below zero slack, or below GRADE_SLACK (ps) where it is given.
set limit 0
if {[info exists ::env(GRADE_SLACK)] && $::env(GRADE_SLACK) ne ""} { set limit $::env(GRADE_SLACK) }

# DESIGN AND PARASITICS
# The SPEF is read before the SDC, as sign-off does, so that the port budgets count from the
# extracted tree. The SDC scales the SRAMs by the corner's role.
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
if {[catch {
    read_libraries $corner
    read_db $database
    hook views
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $grade_sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "cannot load $level: $message"
}

# Every driver with loads must carry the SPEF's parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no count of unannotated drivers in the annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set driver [string map {\[ \\[ \] \\]} $driver]
    set found [get_pins -quiet $driver]
    if {$found eq ""} { set found [get_ports -quiet $driver] }
    if {$found eq ""} { fail "the annotation report names $driver, which the design lacks" }
    set net [get_nets -quiet -of_objects $found]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {$unannotated > 0} { fail "$unannotated of $listed unannotated drivers have loads" }

# ENDPOINTS AND CLOCKS
set check [dict get {SS max FF min} $corner]
set role [dict get {max setup min hold} $check]
if {[catch {
    set count [write_failing_ends $out/${level}_$corner.tsv $check $limit]
    write_clock_arrivals $out/${level}_${corner}_clocks.tsv
} message]} {
    fail "cannot list the endpoints: $message"
}

# REPORTS
set report $out/${level}_$corner.rpt
report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_clock_latency >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $grade_name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts "$grade_name: $count $role endpoints below [grade_ps $limit] ps in $out/${level}_$corner.tsv"
