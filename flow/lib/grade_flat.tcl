# FAILING PATHS OF THE FLAT ENGINE
# The flat check's session names its files from the checkout's root, so this runs there.
foreach variable {FLAT_CORNER GRADE_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "grade_flat: FAIL, $variable is not set"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set out $::env(GRADE_OUT)
set grade_name "grade_flat $corner"

if {[catch {source checks/flat_session.tcl} message]} {
    puts "$grade_name: FAIL, cannot load the flat engine: $message"
    exit 1
}
source [file dirname [info script]]/grade_ends.tcl
file mkdir $out

set limit 0
if {[info exists ::env(GRADE_SLACK)] && $::env(GRADE_SLACK) ne ""} { set limit $::env(GRADE_SLACK) }
set check [dict get {SS max FF min} $corner]
set role [dict get {max setup min hold} $check]
if {[catch {
    set count [write_failing_ends $out/flat_$corner.tsv $check $limit]
    write_clock_arrivals $out/flat_${corner}_clocks.tsv
} message]} {
    puts "$grade_name: FAIL, cannot list the endpoints: $message"
    exit 1
}

report_checks -path_delay $check -group_path_count 5 -digits 1 > $out/flat_$corner.rpt
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $grade_name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts "$grade_name: $count $role endpoints below [grade_ps $limit] ps in $out/flat_$corner.tsv"
