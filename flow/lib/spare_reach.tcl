source [file dirname [info script]]/common.tcl

# One corner, the slow one, with the SRAMs scaled for it as sign-off scales them
set corners {SS}
set ::env(SIGNOFF_ROLE) slow
set out_dir $build/reports
if {[info exists ::env(REACH_DIR)]} {
    set out_dir $::env(REACH_DIR)
}
file mkdir $out_dir

# CONTROL CELLS
set control_file $out_dir/${level}_control.tsv
exec python3 $flow_dir/lib/spare_kinds.py control $level $build/final.v --out $control_file \
    --report $out_dir/${level}_kinds.txt >@ stdout

# FINISHED LAYOUT
# The scan enable keeps its case value here, since only functional paths are measured.
read_libraries $corners
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_layer_rules
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set late_derate 1.05
puts "reach: $level, period $period ps, setup WNS [format %.1f [worst_slack -max]] ps"

proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc worst_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { return {} }
    if {abs($rise) > 1e6 || abs($fall) > 1e6} { return {} }
    return [list $rise $fall]
}

# WIRE DELAY
# Every net with one driving cell pin gives its driver's delay against the whole load (wire and
# pins). Nets with one load also give the wire delay, which is the load's arrival less the
# driver's per edge and so carries the late derate. The arc property has no derate, so the
# driver's delay is derated here.
proc layer_lengths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths [dict create]
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                dict incr lengths [[$decoder getLayer] getName] \
                    [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    return $lengths
}

set pin_caps [dict create]
proc pin_cap {master pin} {
    if {![dict exists $::pin_caps $master/$pin]} {
        dict set ::pin_caps $master/$pin [get_property [get_lib_pins */$master/$pin] capacitance]
    }
    return [dict get $::pin_caps $master/$pin]
}

# Drivers are fitted only where their slowest input switches within drive_slew, because a
# repair buffer on a long net gets a slow input and would otherwise bend its fit below zero.
set drive_slew 60.0                     ;# ps
set samples [open $out_dir/${level}_wires.tsv w]
puts $samples "net\tdriver\tdriver_pin\tload\tload_pin\tmanhattan_um\trouted_um\tresistance_ohm\twire_cap_ff\tload_ff\twire_ps\tdriver_ps\tlayers_um"
set drives [dict create]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set driver {}
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$macro || [llength $driver] != 1 || [llength $loads] == 0} continue
    set driver_pin [get_pins [sta_name [$driver getInst]]/[[$driver getMTerm] getName]]
    set driver_delay {}
    foreach edge [get_timing_edges -to $driver_pin] {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value] && $value < 1e6} {
                set driver_delay [expr {$driver_delay eq {} ? $value * $late_derate : max($driver_delay, $value * $late_derate)}]
            }
        }
    }
    if {$driver_delay eq {}} continue
    set input_slew 0.0
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins [sta_name [$driver getInst]]/[[$iterm getMTerm] getName]] slew_max]
        if {[string is double -strict $slew] && $slew < 1e6} { set input_slew [expr {max($input_slew, $slew)}] }
    }
    set load_cap [$net getTotalCapacitance]
    foreach load $loads {
        set load_cap [expr {$load_cap + [pin_cap [[[$load getInst] getMaster] getName] [[$load getMTerm] getName]]}]
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {$input_slew <= $drive_slew} {
        dict lappend drives $driver_master [list $load_cap $driver_delay]
    }
    if {[llength $loads] != 1} continue

    set load [lindex $loads 0]
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {!$ok} continue
    lassign [$load getAvgXY] ok load_x load_y
    if {!$ok} continue
    set manhattan [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $unit}]
    set load_pin [get_pins [sta_name [$load getInst]]/[[$load getMTerm] getName]]
    set from [worst_arrival $driver_pin]
    set to [worst_arrival $load_pin]
    if {$from eq {} || $to eq {}} continue
    set wire_delay [expr {max([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
    set layers {}
    dict for {layer length} [layer_lengths $wire] { lappend layers $layer=[format %.2f [expr {double($length) / $unit}]] }
    puts $samples [join [list [$net getName] $driver_master [[$driver getMTerm] getName] \
        [[[$load getInst] getMaster] getName] [[$load getMTerm] getName] [format %.3f $manhattan] \
        [format %.3f [expr {double([$wire getLength]) / $unit}]] [format %.2f [$net getTotalResistance]] \
        [format %.4f [$net getTotalCapacitance]] [format %.4f $load_cap] [format %.3f $wire_delay] \
        [format %.3f $driver_delay] [join $layers ,]] \t]
    incr count
}
close $samples
puts "reach: $count two-pin nets sampled"

# Least squares of y on x, as {slope intercept}
proc fit_line {points} {
    set n [llength $points]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
    }
    set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    return [list $slope [expr {($sy - $slope * $sx) / $n}]]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc quantile {values fraction} {
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# WIRE FITS
# Capacitance and resistance per um of routed length over the two-pin nets of 10 um or more,
# per layer from nets of 2 um or more that run 80% or more on one layer, and the wire delay as a L + b L^2
# against the Manhattan distance.
set capacitances {}
set resistances {}
set detours {}
set by_layer [dict create]
set sum_l2 0.0; set sum_l3 0.0; set sum_l4 0.0; set sum_wl 0.0; set sum_wl2 0.0
set wire_points 0
set source [open $out_dir/${level}_wires.tsv]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line \t] net driver driver_pin load load_pin manhattan routed resistance wire_cap load_cap wire_delay driver_delay layers
    set sum_l2 [expr {$sum_l2 + $manhattan ** 2}]; set sum_l3 [expr {$sum_l3 + $manhattan ** 3}]
    set sum_l4 [expr {$sum_l4 + $manhattan ** 4}]
    set sum_wl [expr {$sum_wl + $wire_delay * $manhattan}]; set sum_wl2 [expr {$sum_wl2 + $wire_delay * $manhattan ** 2}]
    incr wire_points
    if {$routed >= 2.0} {
        foreach entry [split $layers ,] {
            lassign [split $entry =] layer length
            if {$length >= 0.8 * $routed} {
                dict lappend by_layer $layer [list $routed $resistance $wire_cap]
            }
        }
    }
    if {$routed < 10.0} continue
    lappend capacitances [list $routed $wire_cap]
    lappend resistances [list $routed $resistance]
    if {$manhattan > 0} { lappend detours [expr {$routed / $manhattan}] }
}
close $source
set wire_b [expr {($sum_l2 * $sum_wl2 - $sum_l3 * $sum_wl) / ($sum_l2 * $sum_l4 - $sum_l3 ** 2)}]
set wire_a [expr {($sum_wl - $wire_b * $sum_l3) / $sum_l2}]
lassign [fit_line $capacitances] cap_per_um cap_base
lassign [fit_line $resistances] res_per_um res_base
set detour [quantile $detours 0.9]

set fit_file [open $out_dir/${level}_wire_fit.txt w]
puts $fit_file [format "two-pin nets %d, of them %d routed 10 um or more" $wire_points [llength $capacitances]]
puts $fit_file [format "wire capacitance %.4f fF/um + %.3f fF, resistance %.2f ohm/um + %.1f ohm (blended layers)" \
    $cap_per_um $cap_base $res_per_um $res_base]
puts $fit_file [format "routed over Manhattan length: median %.3f, 90%% %.3f" [median $detours] $detour]
foreach layer [lsort [dict keys $by_layer]] {
    set values [dict get $by_layer $layer]
    if {[llength $values] < 10} continue
    lassign [fit_line [lmap value $values { list [lindex $value 0] [lindex $value 1] }]] layer_res layer_res_base
    lassign [fit_line [lmap value $values { list [lindex $value 0] [lindex $value 2] }]] layer_cap layer_cap_base
    puts $fit_file [format "  %-3s %5d nets of 2 um or more, 80%% on it: %.2f ohm/um + %.1f ohm, %.4f fF/um + %.3f fF" \
        $layer [llength $values] $layer_res $layer_res_base $layer_cap $layer_cap_base]
}
puts $fit_file [format "wire delay %.5f ps/um * L + %.7f ps/um2 * L^2, derated (L Manhattan)" $wire_a $wire_b]
puts $fit_file "driver delay against load, derated: delay = d0 + k * load (fF), nets of one driver, inputs switching within $drive_slew ps"
puts $fit_file [format "  %-24s %7s %8s %8s %8s   %s" master nets d0_ps k_ps/fF load_max "Liberty: drive resistance, intrinsic delay"]
set drive_fit [dict create]
foreach master [lsort [dict keys $drives]] {
    set points [dict get $drives $master]
    set loads [lmap point $points { lindex $point 0 }]
    if {[llength $points] < 20 || [quantile $loads 0.9] - [quantile $loads 0.1] < 1.0} continue
    lassign [fit_line $points] slope intercept
    if {$slope <= 0} continue
    dict set drive_fit $master [list $intercept $slope]
    set port [get_lib_pins -quiet */$master/Y]
    set liberty ""
    if {[llength $port] > 0} {
        set liberty [format "%.2f kohm, %.1f ps" [get_property $port drive_resistance] [get_property $port intrinsic_delay]]
    }
    puts $fit_file [format "  %-24s %7d %8.1f %8.2f %8.1f   %s" $master [llength $points] $intercept $slope \
        [quantile $loads 0.99] $liberty]
}
close $fit_file

# CONTROL ENDPOINTS
# Data pins of the control registers and enables of the clock gates, by unit
set control [dict create]
set source [open $control_file]
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] name master group role
    dict lappend control $group [list $name $master $role]
}
close $source

proc data_pins {cells} {
    set pins {}
    foreach entry $cells {
        lassign $entry name master role
        if {$role eq "register"} {
            lappend pins [get_pins -quiet "$name/D"]
        } elseif {$role eq "gate"} {
            lappend pins [get_pins -quiet "$name/ENA"]
        }
    }
    return [concat {*}$pins]
}

# A path's parts: launch clock latency, clock to output, logic and wire delay, depth in cells,
# and the data time that the capture side gives (required time less launch latency). A path
# from a port is launched at the port's arrival.
proc clock_pin {instance} {
    foreach name {CLK clk rclk wclk} {
        set pin [get_pins -quiet "$instance/$name"]
        if {[llength $pin] > 0} { return $pin }
    }
    return {}
}

proc path_parts {path_end} {
    set points [get_property $path_end points]
    set pins [lmap point $points { get_property $point pin }]
    set arrivals [lmap point $points { get_property $point arrival }]
    set start [lindex $pins 0]
    set start_name [get_full_name $start]
    set launch 0.0
    set clock_to_output 0.0
    set first 1
    if {[get_property $start direction] eq "input" && [string first / $start_name] < 0} {
        set launch_kind port
        set launch [lindex $arrivals 0]
    } else {
        set instance [file dirname $start_name]
        set clock [clock_pin $instance]
        set launch_kind [get_property [get_cells $instance] ref_name]
        if {[llength $clock] > 0 && $clock ne $start} {
            set launch [get_property $clock arrival_max_rise]
            set clock_to_output [expr {[lindex $arrivals 0] - $launch}]
        } elseif {[llength $clock] > 0} {
            set launch [lindex $arrivals 0]
            set clock_to_output [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
            set first 2
        }
    }
    set logic 0.0
    set buffers 0.0
    set wires 0.0
    set depth 0
    set buffer_count 0
    set masters {}
    for {set index $first} {$index < [llength $pins]} {incr index} {
        set previous [get_full_name [lindex $pins [expr {$index - 1}]]]
        set current [get_full_name [lindex $pins $index]]
        set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
        if {[file dirname $previous] eq [file dirname $current] && [string first / $current] >= 0} {
            set master [get_property [get_cells [file dirname $current]] ref_name]
            lappend masters [regsub {_ASAP7_75t_} $master _]
            if {[regexp {^(BUF|HB)} $master]} {
                set buffers [expr {$buffers + $delay}]
                incr buffer_count
            } else {
                set logic [expr {$logic + $delay}]
                incr depth
            }
        } else {
            set wires [expr {$wires + $delay}]
        }
    }
    set arrival [lindex $arrivals end]
    set slack [get_property $path_end slack]
    set required [expr {$arrival + $slack}]
    set capture [get_name [get_property $path_end endpoint_clock]]
    set launch_clock [get_name [get_property $path_end startpoint_clock]]
    return [dict create start $start_name end [get_full_name [lindex $pins end]] launch_kind $launch_kind \
        capture $capture launch_clock $launch_clock launch $launch clock_to_output $clock_to_output logic $logic depth $depth \
        buffers $buffers buffer_count $buffer_count wires $wires arrival $arrival required $required \
        slack $slack data_time [expr {$required - $launch}] masters $masters]
}

proc format_parts {parts} {
    dict with parts {
        return [format "slack %6.1f  gates %2d %6.1f  buffers %2d %6.1f  wire %5.1f  clk-q %5.1f  launch %5.1f  data time %6.1f  %s -> %s  (%s)" \
            $slack $depth $logic $buffer_count $buffers $wires $clock_to_output $launch $data_time $start $end [join $masters { }]]
    }
}

# Slack at the control endpoints and at the control registers' outputs, and the present load of
# those outputs, for the registers of clk
set endpoint_slacks {}
set output_slacks {}
set output_loads {}
dict for {group cells} $control {
    foreach entry $cells {
        lassign $entry name master role
        if {$role ni {register gate}} continue
        set clock [get_pins -quiet "$name/CLK"]
        if {[llength $clock] == 0 || "clk" ni [lmap one [get_property $clock clocks] { get_name $one }]} continue
        set endpoint [get_pins -quiet [expr {$role eq "gate" ? "$name/ENA" : "$name/D"}]]
        set slack [get_property $endpoint slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} { lappend endpoint_slacks $slack }
        if {$role ne "register"} continue
        set output [get_pins -quiet "$name/QN"]
        set slack [get_property $output slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} { lappend output_slacks $slack }
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { error "reach: no instance $name in the layout" }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        set load [$net getTotalCapacitance]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set load [expr {$load + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
        lappend output_loads $load
    }
}

set paths_file [open $out_dir/${level}_control_paths.txt w]
set parts_file [open $out_dir/${level}_control_paths.tsv w]
puts $parts_file "unit\tstart\tend\tlaunch_kind\tcapture\tslack\tgates\tgate_ps\tbuffers\tbuffer_ps\twire_ps\tlaunch\tclock_to_output\tdata_time"
set data_times {}
set port_data_times {}
set gate_counts {}
set gate_delays {}
set full_file $out_dir/${level}_control_worst.rpt
file delete $full_file
foreach group [lsort [dict keys $control]] {
    set pins [data_pins [dict get $control $group]]
    if {[llength $pins] == 0} continue
    set worst 1e9
    set under 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 100} { incr under }
    }
    puts $paths_file [format "%s: %d endpoints, worst setup slack %.1f ps, %d under 100 ps" $group [llength $pins] $worst $under]
    puts [format "reach: %-28s %5d endpoints, worst setup slack %7.1f ps" $group [llength $pins] $worst]
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $ends 0 9] {
        puts $paths_file "  [format_parts [path_parts $path_end]]"
    }
    foreach path_end $ends {
        set parts [path_parts $path_end]
        dict with parts {
            puts $parts_file [join [list $group $start $end $launch_kind $capture [format %.1f $slack] $depth \
                [format %.1f $logic] $buffer_count [format %.1f $buffers] [format %.1f $wires] [format %.1f $launch] \
                [format %.1f $clock_to_output] [format %.1f $data_time]] \t]
            if {$launch_kind ne "port" && $capture eq "clk" && $launch_clock eq "clk"} {
                lappend data_times $data_time
                lappend gate_counts $depth
                lappend gate_delays $logic
            } elseif {$launch_kind eq "port" && $capture eq "clk"} {
                lappend port_data_times $data_time
            }
        }
    }
    report_checks -path_delay max -to $pins -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $full_file
}
close $paths_file
close $parts_file

# REACH
# A changed control path leaves an existing register, runs a Manhattan distance L to a spare
# cluster, passes the change's logic there and returns over L to an existing register. Its data
# time is the 10th percentile of the present control paths between registers of clk. The logic is
# the deepest chain of release 1.1's change (its ACC_SAT cone), placed inside the cluster, and its
# last gate drives the wire back itself or through a spare BUFx4. Cells are taken from the
# Liberty at the slow corner, with the capture setup at the new data slew, and wires from the
# fits above.
set change_chain {AND4x1 AND5x1 AND5x1 OR3x1 AOI21x1}
set reach_margin 30.0                   ;# ps, for effects the model leaves out
set reach_vt LVT

proc register_slews {pin_name} {
    set slews {}
    foreach pin [get_pins -quiet [lmap entry [concat {*}[dict values $::control]] {
            lassign $entry name master role
            if {$role ne "register"} continue
            format %s/%s $name $pin_name }]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew < 1e6} { lappend slews $slew }
    }
    return $slews
}
set reach_libs [kit_libs SS [list $reach_vt]]
set reach_text [exec python3 $flow_dir/lib/spare_kinds.py reach \
    {*}[concat {*}[lmap file $reach_libs { list --liberty $file }]] \
    --chain [lmap name $change_chain { kit_cell $name $reach_vt }] \
    --launch [kit_cell SDFHx1 $reach_vt] --buffer [kit_cell BUFx4 $reach_vt] \
    --data-time [quantile $data_times 0.1] --margin $reach_margin --derate $late_derate \
    --clock-slew [median [register_slews CLK]] --launch-load [median $output_loads] \
    --capture-cap [pin_cap [kit_cell SDFHx1 $reach_vt] D] --capture-slew [median [register_slews D]] --cap-per-um $cap_per_um --cap-base $cap_base \
    --detour $detour --wire-a $wire_a --wire-b $wire_b \
    --output-slack [quantile $output_slacks 0.1] --output-slack [median $output_slacks] \
    --endpoint-slack [quantile $endpoint_slacks 0.1] --endpoint-slack [median $endpoint_slacks]]

set reach_file [open $out_dir/${level}_reach.txt w]
puts $reach_file [format "data time of %d control paths between clk registers: 10%% %.1f, median %.1f, min %.1f ps" \
    [llength $data_times] [quantile $data_times 0.1] [median $data_times] [quantile $data_times 0.0]]
if {[llength $port_data_times] > 0} {
    puts $reach_file [format "data time of %d control paths from ports: 10%% %.1f, median %.1f, min %.1f ps" \
        [llength $port_data_times] [quantile $port_data_times 0.1] [median $port_data_times] [quantile $port_data_times 0.0]]
}
puts $reach_file [format "gates on those paths (buffers left out): median %d (%.1f ps), 90%% %d (%.1f ps)" \
    [median $gate_counts] [median $gate_delays] [quantile $gate_counts 0.9] [quantile $gate_delays 0.9]]
puts $reach_file [format "control endpoints of clk: %d, setup slack min %.1f, 10%% %.1f, median %.1f ps" \
    [llength $endpoint_slacks] [quantile $endpoint_slacks 0.0] [quantile $endpoint_slacks 0.1] [median $endpoint_slacks]]
puts $reach_file [format "control register outputs of clk: %d, setup slack min %.1f, 10%% %.1f, median %.1f ps, load median %.2f fF" \
    [llength $output_slacks] [quantile $output_slacks 0.0] [quantile $output_slacks 0.1] [median $output_slacks] \
    [median $output_loads]]
puts $reach_file $reach_text
close $reach_file
puts [lindex [split $reach_text \n] end]

# FREE AREA
# Fill and decap sites, in total, in runs along each row, and in square bins of the core, with
# the control cells counted per bin.
set bin_um [expr {$level eq "ssa_tile" ? 10.0 : 40.0}]
set fill_area 0.0
set decap_area 0.0
set tap_area 0.0
set cell_area 0.0
set row_area 0.0
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $unit / $unit}]
    set site_width [[$row getSite] getWidth]
}
set control_names [dict create]
dict for {group cells} $control {
    foreach entry $cells { dict set control_names [lindex $entry 0] $group }
}
set bins [dict create]
set runs [dict create]
set free_boxes {}
set control_points [dict create]
set control_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
    set key [list [expr {int([$box xMin] / $unit / $bin_um)}] [expr {int([$box yMin] / $unit / $bin_um)}]]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        if {[string match FILLER* $name]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set decap_area [expr {$decap_area + $area}]
        }
        dict set bins $key free [expr {[dict exists $bins $key free] ? [dict get $bins $key free] + $area : $area}]
        dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
        lappend free_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAP* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set sta [sta_name $inst]
    if {[dict exists $control_names $sta]} {
        dict set bins $key control [expr {[dict exists $bins $key control] ? [dict get $bins $key control] + 1 : 1}]
        set group [dict get $control_names $sta]
        dict lappend control_points $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [expr {[dict exists $control_boxes $group] ? [dict get $control_boxes $group] : {1e18 1e18 -1e18 -1e18}}] x0 y0 x1 y1
        dict set control_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

# Runs of adjacent fill and decap cells in a row, in sites
set run_counts [dict create]
set run_sites [dict create]
dict for {y spans} $runs {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] run_start run_end
    foreach span [concat [lrange $spans 1 end] {{-1 -1}}] {
        lassign $span x0 x1
        if {$x0 == $run_end} {
            set run_end $x1
            continue
        }
        set sites [expr {($run_end - $run_start) / $site_width}]
        set class [expr {$sites >= 32 ? "32+" : $sites >= 16 ? "16-31" : $sites >= 8 ? "8-15" : $sites >= 4 ? "4-7" : "1-3"}]
        dict incr run_counts $class
        dict set run_sites $class [expr {[dict exists $run_sites $class] ? [dict get $run_sites $class] + $sites : $sites}]
        lassign $span run_start run_end
    }
}

set free_file [open $out_dir/${level}_free.txt w]
puts $free_file [format "rows %.1f um2, cells %.1f um2, taps %.1f um2, fill %.1f um2, decap %.1f um2, free %.1f%% of rows" \
    $row_area $cell_area $tap_area $fill_area $decap_area [expr {100.0 * ($fill_area + $decap_area) / $row_area}]]
set die [$block getDieArea]
puts $free_file [format "die %.1f by %.1f um, site %.3f um wide, row %.3f um high" [expr {double([$die dx]) / $unit}] \
    [expr {double([$die dy]) / $unit}] [expr {double($site_width) / $unit}] \
    [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $unit}]]
puts $free_file "runs of free sites (sites: runs, total sites)"
foreach class {1-3 4-7 8-15 16-31 32+} {
    if {![dict exists $run_counts $class]} continue
    puts $free_file [format "  %-6s %7d runs %9d sites" $class [dict get $run_counts $class] [dict get $run_sites $class]]
}

# Free area in the bins that hold control cells
set control_free {}
set control_bins 0
dict for {key values} $bins {
    if {![dict exists $values control]} continue
    incr control_bins
    lappend control_free [expr {[dict exists $values free] ? [dict get $values free] : 0.0}]
}
set control_free [lsort -real $control_free]
if {$control_bins > 0} {
    puts $free_file [format "control cells lie in %d bins of %.0f um; free area per such bin: min %.2f, 10%% %.2f, median %.2f, max %.2f um2" \
        $control_bins $bin_um [lindex $control_free 0] [lindex $control_free [expr {$control_bins / 10}]] \
        [lindex $control_free [expr {$control_bins / 2}]] [lindex $control_free end]]
}

# Free area inside each unit's bounding box, and inside the box grown by a bin on every side
set grow [expr {$bin_um * $unit}]
dict for {group box} $control_boxes {
    lassign $box x0 y0 x1 y1
    set inside 0.0
    set near 0.0
    foreach free $free_boxes {
        lassign $free fx0 fy0 fx1 fy1
        set dx [expr {min($fx1, $x1 + $grow) - max($fx0, $x0 - $grow)}]
        set dy [expr {min($fy1, $y1 + $grow) - max($fy0, $y0 - $grow)}]
        if {$dx <= 0 || $dy <= 0} continue
        set near [expr {$near + double($dx) * $dy}]
        set dx [expr {min($fx1, $x1) - max($fx0, $x0)}]
        set dy [expr {min($fy1, $y1) - max($fy0, $y0)}]
        if {$dx > 0 && $dy > 0} { set inside [expr {$inside + double($dx) * $dy}] }
    }
    set points [dict get $control_points $group]
    set center_x [median [lmap point $points { lindex $point 0 }]]
    set center_y [median [lmap point $points { lindex $point 1 }]]
    set spread [quantile [lmap point $points { expr {abs([lindex $point 0] - $center_x) + abs([lindex $point 1] - $center_y)} }] 0.9]
    puts $free_file [format "%-28s %5d cells, median place %6.1f %6.1f um, 90%% of them within %.1f um (Manhattan)" $group \
        [llength $points] [expr {double($center_x) / $unit}] [expr {double($center_y) / $unit}] [expr {double($spread) / $unit}]]
    puts $free_file [format "%-28s box %6.1f %6.1f %6.1f %6.1f um (%.0f um2), free inside %.1f um2, within %.0f um of it %.1f um2" \
        $group [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] [expr {double($x1) / $unit}] \
        [expr {double($y1) / $unit}] [expr {double($x1 - $x0) * ($y1 - $y0) / $unit / $unit}] [expr {$inside / $unit / $unit}] $bin_um \
        [expr {$near / $unit / $unit}]]
}
close $free_file

set bins_file [open $out_dir/${level}_free_bins.tsv w]
puts $bins_file "x_um\ty_um\tfree_um2\tcontrol_cells"
dict for {key values} $bins {
    lassign $key bin_x bin_y
    puts $bins_file [join [list [expr {$bin_x * $bin_um}] [expr {$bin_y * $bin_um}] \
        [format %.3f [expr {[dict exists $values free] ? [dict get $values free] : 0.0}]] \
        [expr {[dict exists $values control] ? [dict get $values control] : 0}]] \t]
}
close $bins_file
puts "reach: outputs in $out_dir"
