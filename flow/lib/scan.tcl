proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# Every DFFHQN becomes its SDFH twin under the same instance name, with SE on the scan enable.
# dbInst swapMaster needs equal pin lists, so the twin is a new instance that takes over the nets.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $::scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} continue
        set twin [$db findMaster [dict get $::scan_twins $base]$suffix]
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan twins"

    # Clock gates that synthesis made from register enables come with the test enable tied low.
    # It joins the scan enable, so that shift clocks every register behind them. Ties left
    # without a load go.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        set net [$test getNet]
        if {$net eq "NULL" || $net eq $enable} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
            error "scan: clock gate [$inst getName] has its test enable on [$net getName], which no tie drives"
        }
        $test disconnect
        $test connect $enable
        incr gates
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    if {$gates > 0} {
        puts "scan: $gates clock gates of synthesis take the scan enable"
    }
    return $count
}

# The clock port that reaches a flop, traced back through buffers, inverters and clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

# Each entry of groups is {clock_port first_chain chains}: the flops of that clock are cut into
# bands of equal count from south to north, one band a chain numbered from first_chain, and each
# band is walked in columns that turn at the band's edge, starting at the west.
proc stitch_scan_chains {groups column_width} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {round($column_width * $unit)}]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict lappend domains [clock_port_of $inst] [list $inst $x $y]
    }

    foreach group $groups {
        lassign $group clock first chains
        if {![dict exists $domains $clock]} { error "scan: no flop is clocked from $clock" }
        set flops [lsort -integer -index 2 [dict get $domains $clock]]
        dict unset domains $clock
        set size [expr {([llength $flops] + $chains - 1) / $chains}]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set band [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
            set keyed [lmap flop $band {
                lassign $flop inst x y
                set column [expr {$x / $step}]
                list $column [expr {$column % 2 ? -$y : $y}] $inst
            }]
            set index [expr {$first + $chain}]
            set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
            stitch_chain $index [keep_off_chain_end $ordered]
        }
    }
    if {[dict size $domains] > 0} { error "scan: flops of [dict keys $domains] are in no chain" }
}

# A flop that matches scan_end_exclude (a synchronizer's first stage) must not drive the scan-out
# port, so the nearest other flop from the end of the chain is moved behind it.
proc keep_off_chain_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![chain_end_excluded [[lindex $flops $index] getName]]} break
    }
    if {$index < 0 || $index == [llength $flops] - 1} { return $flops }
    set moved [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $moved]]
}

proc chain_end_excluded {name} {
    foreach pattern $::scan_end_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set previous [port_net "$::scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
            $output connect $previous
        }
    }
    connect_scan_output "$::scan_out\[$index\]" $previous
    puts "scan: chain $index has [llength $flops] flops"
}

# The RTL ties the scan outputs low. The port moves to the chain's last net and the tie goes
# if it drives nothing else.
proc connect_scan_output {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} return
    set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
}
