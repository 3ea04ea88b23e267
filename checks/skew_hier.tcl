set corner $::env(FLAT_CORNER)
set skew_limit 120.0                    ;# ps, the specification's
set failures {}

if {[catch {source checks/flat_session.tcl} message]} {
    puts "skew_hier $corner: FAIL, cannot run: $message"
    exit 2
}

# A write clock of the two-port SRAMs has no check in the kit's Liberty and is no register clock
# to the timer, so every clock pin of an SRAM is added by hand.
set sram_clock_pins {}
foreach cell [get_cells *] {
    if {![string match fake* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend sram_clock_pins $pin }
    }
}

# Each pin's arrival is taken midway between early and late, so that the 5% derate on the tree
# is not counted as skew.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $sram_clock_pins {
        if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend pins $pin }
    }
    set arrivals {}
    set macros 0
    set seen [dict create]
    foreach pin $pins {
        set full_name [get_full_name $pin]
        if {[dict exists $seen $full_name]} continue
        dict set seen $full_name 1
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            lappend failures "$name has no arrival at $full_name"
            continue
        }
        lappend arrivals [list [expr {($late + $early) / 2}] $full_name]
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macros }
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$name reaches no register"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    set skew [expr {$last - $first}]
    puts [format "skew_hier %s %s: %d clock pins (%d SRAM), arrival %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
        $corner $name [llength $arrivals] $macros $first $last $skew $skew_limit]
    puts "skew_hier $corner $name: earliest $first_pin, latest $last_pin"
    if {$skew > $skew_limit} { lappend failures "$name skew [format %.1f $skew] ps" }
}

if {[llength $failures] > 0} {
    puts "skew_hier $corner: FAIL ([join [lrange $failures 0 9] {, }])"
    exit 1
}
puts "skew_hier $corner: PASS"
