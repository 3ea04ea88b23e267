set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set failures {}

if {[catch {source checks/flat_session.tcl} message]} {
    puts "flat_timing $corner: FAIL, cannot run: $message"
    exit 2
}
file mkdir $out

# WHOLE ENGINE
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts [format "flat_timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup_wns $setup_tns $hold_wns]

# PATH GROUPS
# Neither group carries an exception, so each path is held to one cycle.
set act_registers {}
set operand_ends {}
foreach tile $tiles {
    set path [get_full_name $tile]
    lappend act_registers {*}[get_cells $path/gen_row*.act_q*]
    foreach pattern {*.u_pe.opa_q* *.u_pe.zero_q* *.u_pe.u_gate_operand.u_icg} {
        lappend operand_ends {*}[get_cells $path/$pattern]
    }
}
set stall_registers [get_cells stall_q_*]
puts "flat_timing $corner: [llength $stall_registers] stall registers, [llength $act_registers] act_q registers, [llength $operand_ends] operand ends"
if {[llength $stall_registers] == 0 || [llength $act_registers] == 0 || [llength $operand_ends] == 0} {
    lappend failures "a path group has no start or end"
}
group_path -name stall -from $stall_registers
group_path -name broadcast -from $act_registers -to $operand_ends

# Worst slack and the number of endpoints of a group, or of the paths through a pin
proc worst_end {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} { return {} }
    set slacks [lmap end $ends { get_property $end slack }]
    list [tcl::mathfunc::min {*}$slacks] [llength $ends]
}

foreach group {stall broadcast} {
    foreach side {max min} {
        set found [worst_end $side -path_group $group]
        set check [dict get {max setup min hold} $side]
        if {$found eq {}} {
            puts "flat_timing $corner: group $group has no $check path"
            lappend failures "$group $check"
            continue
        }
        lassign $found slack count
        puts [format "flat_timing %s: group %s %s slack %.1f ps over %d endpoints" $corner $group $check $slack $count]
        if {$slack < 0} { lappend failures "$group $check" }
    }
    report_checks -path_group $group -path_delay max -group_path_count 5 -digits 1 > $out/flat_${corner}_$group.rpt
    report_checks -path_group $group -path_delay min -group_path_count 5 -digits 1 >> $out/flat_${corner}_$group.rpt
}

# STALL PIN OF EACH TILE
foreach tile $tiles {
    set found [worst_end max -through [get_pins [get_full_name $tile]/stall]]
    if {$found eq {}} {
        puts "flat_timing $corner: [get_full_name $tile]/stall reaches no timed end"
        lappend failures "[get_full_name $tile]/stall"
        continue
    }
    lassign $found slack count
    puts [format "flat_timing %s: %s/stall setup slack %.1f ps over %d endpoints" $corner [get_full_name $tile] $slack $count]
}

report_checks -path_delay max -group_path_count 3 -digits 1 > $out/flat_${corner}_worst.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/flat_${corner}_worst.rpt

# WHOLE ENGINE VERDICT
if {$setup_wns < 0} { lappend failures "engine setup" }
if {$hold_wns < 0} { lappend failures "engine hold" }

if {[llength $failures] > 0} {
    puts "flat_timing $corner: FAIL ([join $failures {, }])"
    exit 1
}
puts "flat_timing $corner: PASS"
