source [file dirname [info script]]/layout_common.tcl

set plan_path $::env(SPARES_PLAN)
set clusters_path $::env(SPARES_CLUSTERS)
set shown 20                            ;# failure lines printed per part

# Prints each problem on a FAIL line of its own, or one PASS line when there is none.
proc report {name problems text} {
    foreach problem [lrange $problems 0 [expr {$::shown - 1}]] {
        verdict $name 0 $problem
    }
    set more [expr {[llength $problems] - $::shown}]
    if {$more > 0} {
        verdict $name 0 "$more more like these"
        incr ::failures [expr {$more - 1}]
    }
    if {[llength $problems] == 0} {
        verdict $name 1 $text
    }
}

proc plan_lines {path} {
    if {![file exists $path]} { error "no file $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set lines {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {[llength $fields] > 0} { lappend lines $number $fields }
    }
    return $lines
}

proc positive_integer {value} {
    expr {[string is digit -strict $value] && [scan $value %d] > 0}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_iterms {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set type [$mterm getIoType]
        if {$direction eq "input" ? $type ni {INPUT INOUT} : $type ne "OUTPUT"} continue
        set iterm
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PLAN
set reach ""
set pitch ""                            ;# cluster pitch of the planner, shown only
set tie_master ""
set tie_fanout ""
set kinds [dict create]                 ;# spare master, count a cluster
set planned [dict create]               ;# cluster, planned centre
part plan {
    set problems {}
    foreach {number fields} [plan_lines $plan_path] {
        lassign $fields key value count
        set size [llength $fields]
        if {$key eq "reach_um" && $size == 2 && $reach eq "" && [string is double -strict $value] && $value > 0} {
            set reach $value
        } elseif {$key eq "pitch_um" && $size == 2 && $pitch eq "" && [string is double -strict $value] && $value > 0} {
            set pitch $value
        } elseif {$key eq "tie" && $size == 2 && $tie_master eq ""} {
            set tie_master $value
        } elseif {$key eq "tie_fanout" && $size == 2 && $tie_fanout eq "" && [positive_integer $value]} {
            set tie_fanout $value
        } elseif {$key eq "spare" && $size == 3 && ![dict exists $kinds $value] && [positive_integer $count]} {
            dict set kinds $value $count
        } else {
            lappend problems "$plan_path line $number cannot be read: [join $fields]"
        }
    }
    foreach {key value} [list reach_um $reach tie $tie_master tie_fanout $tie_fanout] {
        if {$value eq ""} { lappend problems "$plan_path gives no $key" }
    }
    if {[dict size $kinds] == 0} { lappend problems "$plan_path lists no spare" }

    foreach {number fields} [plan_lines $clusters_path] {
        lassign $fields key name x y
        if {$key eq "cluster" && [llength $fields] == 4 && [regexp {^[A-Za-z0-9_]+$} $name] && ![dict exists $planned $name] \
                && [string is double -strict $x] && [string is double -strict $y]} {
            dict set planned $name [list $x $y]
        } else {
            lappend problems "$clusters_path line $number cannot be read: [join $fields]"
        }
    }
    if {[dict size $planned] == 0} { lappend problems "$clusters_path lists no cluster" }

    report plan $problems [format "%d clusters of %d spares in %d kinds, reach %s um%s, %s ties at most %d inputs" \
        [dict size $planned] [tcl::mathop::+ {*}[dict values $kinds]] [dict size $kinds] $reach \
        [expr {$pitch eq "" ? "" : ", pitch $pitch um"}] $tie_master $tie_fanout]
}

# DESIGN
# A plan that cannot be read leaves nothing to compare, so the check ends after the database
# has been tried too.
set block [open_design $::env(CHECK_DB)]
if {$failures > 0} { finish }
set db [ord::get_db]
part masters {
    set missing {}
    foreach master [concat $tie_master [dict keys $kinds]] {
        if {[$db findMaster $master] eq "NULL"} { lappend missing "the database has no master $master" }
    }
    report masters $missing "the plan's [expr {[dict size $kinds] + 1}] masters are in the library"
}
if {$failures > 0} { finish }

# CELLS BY CLUSTER
# Spare and tie cells are found by name. The cluster is the longest match, so that a
# cluster name may hold an underscore.
set spares [dict create]
set cluster_of [dict create]            ;# spare name, its cluster
set ties [dict create]
set strays {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(.+)_(tie)?(\d+)$} $name -> cluster tie]} {
        if {![dict exists $planned $cluster]} {
            lappend strays $inst
        } elseif {$tie ne ""} {
            dict lappend ties $cluster $inst
        } else {
            dict lappend spares $cluster $inst
            dict set cluster_of $name $cluster
        }
    } elseif {[string match spare_* $name]} {
        lappend strays $inst
    } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        lappend registers $inst
    }
}
set spare_count [llength [concat {*}[dict values $spares]]]
set tie_count [llength [concat {*}[dict values $ties]]]

# FAULTS FOR THE SELF-TEST
# SPARES_FAULT names one fault to make in the database, which is then written to SPARES_FAULT_DB
# in place of a check.
if {[info exists ::env(SPARES_FAULT)]} {
    set first [lindex [lsort -dictionary [lmap inst [concat {*}[dict values $spares]] { $inst getName }]] 0]
    set spare [$block findInst $first]
    switch $::env(SPARES_FAULT) {
        untied_input {
            set iterm [lindex [signal_iterms $spare input] 0]
            set net [$iterm getNet]
            $iterm disconnect
            puts "fault untied_input: [pin_name $iterm] taken off [$net getName]"
        }
        loaded_output {
            set iterm [lindex [signal_iterms $spare output] 0]
            foreach register $registers {
                set load [$register findITerm D]
                if {$load ne "NULL" && [$load getNet] ne "NULL"} break
            }
            $iterm connect [$load getNet]
            puts "fault loaded_output: [pin_name $iterm] put on [[$load getNet] getName], the net of [pin_name $load]"
        }
        missing_cluster {
            set cluster [lindex [dict keys $planned] end]
            set cells {}
            if {[dict exists $spares $cluster]} { lappend cells {*}[dict get $spares $cluster] }
            if {[dict exists $ties $cluster]} { lappend cells {*}[dict get $ties $cluster] }
            set nets {}
            foreach inst $cells {
                foreach iterm [signal_iterms $inst output] {
                    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
                }
            }
            foreach inst $cells { odb::dbInst_destroy $inst }
            foreach net [lsort -unique $nets] {
                if {[$net getITermCount] == 0} { odb::dbNet_destroy $net }
            }
            puts "fault missing_cluster: cluster $cluster removed ([llength $cells] cells)"
        }
        clocked_flop {
            set flop [lindex [lsort -dictionary [lmap inst [concat {*}[dict values $spares]] {
                expr {[$inst findITerm CLK] ne "NULL" ? [$inst getName] : [continue]}
            }]] 0]
            set iterm [[$block findInst $flop] findITerm CLK]
            foreach register $registers {
                set leaf [[$register findITerm CLK] getNet]
                if {$leaf ne "NULL"} break
            }
            $iterm disconnect
            $iterm connect $leaf
            puts "fault clocked_flop: [pin_name $iterm] put on [$leaf getName], the clock net of [$register getName]"
        }
        in_blockage {
            set box [$spare getBBox]
            odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            puts "fault in_blockage: a placement blockage put over [$spare getName]"
        }
        used_spares {
            # Every spare on the first cluster's least loaded tie net is used, so that the tie is
            # left driving nothing. Inputs go to a register's data net, outputs to new nets.
            set cluster [lindex [lsort -dictionary [dict keys $ties]] 0]
            set fewest {}
            foreach tie [lsort -dictionary [lmap inst [dict get $ties $cluster] { $inst getName }]] {
                set net [[lindex [signal_iterms [$block findInst $tie] output] 0] getNet]
                set loaded [lsort -unique [lmap iterm [$net getITerms] {
                    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [continue] : [[$iterm getInst] getName]}
                }]]
                if {[llength $fewest] == 0 || [llength $loaded] < [llength $fewest]} { set fewest $loaded }
            }
            foreach register $registers {
                set load [$register findITerm D]
                if {$load ne "NULL" && [$load getNet] ne "NULL"} break
            }
            set source [$load getNet]
            set rows [list [join {spare change_cell master pin net} \t]]
            set index 0
            foreach name [lsort -dictionary $fewest] {
                set inst [$block findInst $name]
                set master [[$inst getMaster] getName]
                foreach iterm [signal_iterms $inst input] {
                    $iterm disconnect
                    $iterm connect $source
                    lappend rows [join [list $name change_$index $master [[$iterm getMTerm] getName] [$source getName]] \t]
                }
                foreach iterm [signal_iterms $inst output] {
                    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                    set net [odb::dbNet_create $block ${name}_[[$iterm getMTerm] getName]]
                    $iterm connect $net
                    lappend rows [join [list $name change_$index $master [[$iterm getMTerm] getName] [$net getName]] \t]
                }
                incr index
            }
            set table [file rootname $::env(SPARES_FAULT_DB)].tsv
            set handle [open $table w]
            puts $handle [join $rows \n]
            close $handle
            puts "fault used_spares: [join [lsort -dictionary $fewest] {, }] put on [$source getName] and new output nets, listed in $table"
        }
        default { error "no fault $::env(SPARES_FAULT)" }
    }
    write_db $::env(SPARES_FAULT_DB)
    exit 0
}

# CLUSTERS AGAINST THE PLAN
set centres [dict create]               ;# cluster, mean of its spare cells' centres
part clusters {
    set problems {}
    note clusters [format "%-10s %5s %6s %4s  %-20s %s" cluster kinds spares ties "centre (um)" "planned (um)"]
    dict for {cluster place} $planned {
        set held [dict create]
        set sum_x 0.0
        set sum_y 0.0
        set cells [expr {[dict exists $spares $cluster] ? [dict get $spares $cluster] : {}}]
        foreach inst $cells {
            dict incr held [[$inst getMaster] getName]
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set tie_cells [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}]
        if {[llength $cells] == 0 && [llength $tie_cells] == 0} {
            lappend problems "cluster $cluster holds no spare and no tie cell"
            note clusters [format "%-10s %5d %6d %4d  %-20s (%.3f, %.3f)" $cluster 0 0 0 - {*}$place]
            continue
        }
        dict for {master count} $kinds {
            set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
            if {$found != $count} { lappend problems "cluster $cluster holds $found $master, the plan $count" }
        }
        dict for {master found} $held {
            if {![dict exists $kinds $master]} { lappend problems "cluster $cluster holds $found $master, which the plan does not list" }
        }
        set tied 0
        foreach inst $tie_cells {
            set master [[$inst getMaster] getName]
            if {$master eq $tie_master} {
                incr tied
            } else {
                lappend problems "[$inst getName] is a $master, not a $tie_master"
            }
        }
        if {$tied == 0} { lappend problems "cluster $cluster has no $tie_master" }

        set where -
        if {[llength $cells] > 0} {
            dict set centres $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
            set where [format "(%.3f, %.3f)" {*}[dict get $centres $cluster]]
        }
        note clusters [format "%-10s %5d %6d %4d  %-20s (%.3f, %.3f)" $cluster [dict size $held] [llength $cells] \
            [llength $tie_cells] $where {*}$place]
    }
    foreach inst $strays {
        lappend problems "[$inst getName] ([[$inst getMaster] getName]) belongs to no cluster of the plan"
    }
    report clusters $problems "[dict size $planned] clusters, each with the plan's spares and at least one $tie_master"
}

# PLACEMENT STATUS
part placement {
    set problems {}
    foreach inst [concat {*}[dict values $spares] {*}[dict values $ties] $strays] {
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED}} { lappend problems "[$inst getName] is $status, not fixed" }
    }
    report placement $problems "$spare_count spares and $tie_count tie cells are fixed"
}

# PLACEMENT BLOCKAGES
# The blockages keep the routing channels free of cells, and the legalizer does not see them.
part blockages {
    set problems {}
    set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [concat {*}[dict values $spares] {*}[dict values $ties]] {
        set cell [$inst getBBox]
        foreach box $boxes {
            if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                lappend problems "[$inst getName] lies in a placement blockage"
                break
            }
        }
    }
    report blockages $problems "no spare or tie cell in the [llength $boxes] placement blockages"
}

# USED SPARES
# SPARES_USED names the table of a change that uses spares, one row for each pin of a used spare.
# Every spare that the table names is left out of the checks of unused spares below, also where
# its own rows fail.
set used_path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set used [dict create]                  ;# spare, its pins and wanted nets
if {$used_path ne ""} {
    part used {
        if {![file exists $used_path]} { error "no file $used_path" }
        set handle [open $used_path]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        set header [join {spare change_cell master pin net} \t]
        if {[lindex $lines 0] ne $header} { error "$used_path does not begin with the line: [join $header]" }

        set problems {}
        set change_of [dict create]
        set master_of [dict create]
        set spare_of [dict create]      ;# change cell, its spare
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            set fields [split $line \t]
            if {[llength $fields] != 5 || "" in $fields} {
                lappend problems "$used_path line $number cannot be read: $line"
                continue
            }
            lassign $fields name change master pin net
            if {[dict exists $used $name $pin]} {
                lappend problems "$used_path line $number lists $name/$pin again"
                continue
            }
            dict set used $name $pin $net
            if {![dict exists $change_of $name]} {
                dict set change_of $name $change
                dict set master_of $name $master
            } elseif {[dict get $change_of $name] ne $change || [dict get $master_of $name] ne $master} {
                lappend problems "$used_path line $number gives $name as $change ($master), an earlier line\
                    as [dict get $change_of $name] ([dict get $master_of $name])"
            }
            if {![dict exists $spare_of $change]} {
                dict set spare_of $change $name
            } elseif {[dict get $spare_of $change] ne $name} {
                lappend problems "$used_path line $number puts $change on $name, an earlier line on [dict get $spare_of $change]"
            }
        }

        # Net names are compared without escapes, which the change stage may write differently.
        set pins 0
        dict for {name wanted} $used {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "$name ([dict get $change_of $name]) does not exist in the database"
                continue
            }
            set master [[$inst getMaster] getName]
            if {![dict exists $cluster_of $name]} {
                lappend problems "$name ([dict get $change_of $name]) is a $master, not a spare of the plan"
                continue
            }
            if {$master ne [dict get $master_of $name]} {
                lappend problems "$name is a $master, the table gives [dict get $master_of $name]"
                continue
            }
            set found [dict create]
            foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
                dict set found [[$iterm getMTerm] getName] $iterm
            }
            foreach pin [dict keys $wanted] {
                if {![dict exists $found $pin]} { lappend problems "$name ($master) has no pin $pin" }
            }
            dict for {pin iterm} $found {
                if {![dict exists $wanted $pin]} {
                    lappend problems "$name/$pin is not in the table"
                    continue
                }
                incr pins
                set want [dict get $wanted $pin]
                set net [$iterm getNet]
                set here [expr {$net eq "NULL" ? "-" : [$net getName]}]
                if {$want eq "-"} {
                    set match [expr {$net eq "NULL" || [$net getITermCount] + [llength [$net getBTerms]] == 1}]
                } else {
                    set match [expr {[string map {\\ {}} $here] eq [string map {\\ {}} $want]}]
                }
                if {!$match} {
                    lappend problems "$name/$pin is on [expr {$here eq "-" ? "no net" : $here}], the table wants\
                        [expr {$want eq "-" ? "no net" : $want}]"
                    continue
                }
                if {$net eq "NULL"} continue
                set tied [regexp {^spare_.+_tie\d+_net$} $here]
                foreach other [$net getITerms] {
                    if {[regexp {^spare_.+_tie\d+$} [[$other getInst] getName]]} { set tied 1 }
                }
                if {$tied} { lappend problems "$name/$pin is still on the tie net $here" }
            }
        }
        report used $problems "[dict size $used] used spares, $pins pins, each on the table's net and off the tie nets"
    }
}

# SPARE INPUTS
# Each must be on the net of a tie cell of its own cluster, and that net must reach no port.
part inputs {
    set problems {}
    set inputs 0
    dict for {cluster cells} $spares {
        foreach inst $cells {
            if {[dict exists $used [$inst getName]]} continue
            foreach iterm [signal_iterms $inst input] {
                incr inputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend problems "[pin_name $iterm] is not connected"
                    continue
                }
                set drivers [lmap other [$net getITerms] {
                    expr {[[$other getMTerm] getIoType] eq "OUTPUT" ? $other : [continue]}
                }]
                set driver [lindex $drivers 0]
                if {[llength [$net getBTerms]] > 0} {
                    lappend problems "[pin_name $iterm] is on [$net getName], which reaches a port"
                } elseif {[llength $drivers] != 1} {
                    lappend problems "[pin_name $iterm] is on [$net getName], which has [llength $drivers] drivers"
                } elseif {![dict exists $ties $cluster] || [$driver getInst] ni [dict get $ties $cluster]} {
                    lappend problems "[pin_name $iterm] is on [$net getName], driven by [pin_name $driver]\
                        ([[[$driver getInst] getMaster] getName]), not by a tie cell of cluster $cluster"
                }
            }
        }
    }
    report inputs $problems "$inputs spare inputs, each on a tie cell of its own cluster"
}

# TIE NETS
part ties {
    set problems {}
    set largest 0
    set idle {}
    dict for {cluster cells} $ties {
        set members [expr {[dict exists $spares $cluster] ? [dict get $spares $cluster] : {}}]
        foreach inst $cells {
            set name [$inst getName]
            set outputs [signal_iterms $inst output]
            set nets [lsort -unique [lmap iterm $outputs { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]]
            if {[llength $nets] == 0} {
                lappend idle $name
                continue
            }
            foreach net $nets {
                if {[$net getName] ne "${name}_net"} { lappend problems "$name drives [$net getName], not ${name}_net" }
                if {[llength [$net getBTerms]] > 0} { lappend problems "[$net getName] reaches a port" }
                set loads 0
                foreach iterm [$net getITerms] {
                    if {$iterm in $outputs} continue
                    set load [$iterm getInst]
                    if {$load ni $members || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                        lappend problems "[$net getName] drives [pin_name $iterm] ([[$load getMaster] getName]),\
                            which is not a spare input of cluster $cluster"
                    }
                    incr loads
                }
                if {$loads > $tie_fanout} { lappend problems "[$net getName] drives $loads pins, more than $tie_fanout" }
                if {$loads == 0} { lappend idle $name }
                set largest [expr {max($largest, $loads)}]
            }
        }
    }
    set idle [lsort -unique $idle]
    report ties $problems "$tie_count tie cells, at most $largest inputs on a tie net (limit $tie_fanout)[expr {[llength $idle] ? ", [llength $idle] unused" : ""}]"

    # A change may take every load of a tie cell and leave the cell in place.
    if {[llength $idle] > 0} { note ties "drive nothing: [join $idle {, }]" }
}

# SPARE OUTPUTS
part outputs {
    set problems {}
    set outputs 0
    foreach inst [concat {*}[dict values $spares]] {
        if {[dict exists $used [$inst getName]]} continue
        foreach iterm [signal_iterms $inst output] {
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set others [expr {[$net getITermCount] - 1 + [llength [$net getBTerms]]}]
            if {$others > 0} { lappend problems "[pin_name $iterm] drives [$net getName], which has $others more pins" }
        }
    }
    report outputs $problems "$outputs spare outputs, none loaded"
}

# REACH OF EVERY REGISTER
# Kinds held by the same clusters share one search.
part reach {
    set problems {}
    set points {}
    foreach register $registers { lappend points {*}[centre $register] }
    if {[llength $registers] == 0} { lappend problems "no register found at this level" }
    set searches [dict create]
    dict for {master count} $kinds {
        set holders {}
        dict for {cluster place} $centres {
            foreach inst [dict get $spares $cluster] {
                if {[[$inst getMaster] getName] eq $master} { lappend holders $cluster; break }
            }
        }
        if {[llength $holders] == 0} {
            lappend problems "no cluster holds $master"
        } else {
            dict lappend searches $holders $master
        }
    }
    dict for {holders masters} $searches {
        set places [concat {*}[lmap cluster $holders { dict get $centres $cluster }]]
        set worst -1.0
        set worst_index 0
        set beyond 0
        set index 0
        foreach {x y} $points {
            set best Inf
            foreach {cx cy} $places {
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} { set best $distance }
            }
            if {$best > $reach} { incr beyond }
            if {$best > $worst} {
                set worst $best
                set worst_index $index
            }
            incr index
        }
        if {$worst < 0} continue
        set register [lindex $registers $worst_index]
        lassign [centre $register] x y
        foreach master $masters {
            set text [format "%s: %d registers, largest %.3f um at %s (%.3f, %.3f), limit %s um" $master [llength $registers] \
                $worst [$register getName] $x $y $reach]
            if {$beyond > 0} {
                lappend problems "$text, $beyond registers beyond"
            } else {
                note reach $text
            }
        }
    }
    report reach $problems "[llength $registers] registers within $reach um of a cluster holding each kind"
}

# SPARES LEFT
# Unused spares by kind and cluster, the pool of the next change
set width [expr {max(4, [tcl::mathfunc::max {*}[lmap cluster [dict keys $planned] { string length $cluster }]] + 1)}]
set line [format %-20s kind]
foreach cluster [dict keys $planned] { append line [format %${width}s $cluster] }
note left "$line[format %7s total]"
set column_totals [dict create]
dict for {master count} $kinds {
    set line [format %-20s $master]
    set row_total 0
    dict for {cluster place} $planned {
        set left 0
        if {[dict exists $spares $cluster]} {
            foreach inst [dict get $spares $cluster] {
                if {[[$inst getMaster] getName] eq $master && ![dict exists $used [$inst getName]]} { incr left }
            }
        }
        append line [format %${width}d $left]
        incr row_total $left
        dict incr column_totals $cluster $left
    }
    note left "$line[format %7d $row_total]"
}
set line [format %-20s total]
dict for {cluster place} $planned { append line [format %${width}d [dict get $column_totals $cluster]] }
note left "$line[format %7d [tcl::mathop::+ {*}[dict values $column_totals]]]"

set used_text [expr {$used_path eq "" ? "" : " ([dict size $used] used)"}]
note summary [format "%s: %d clusters, %d spares%s, %d tie cells, %d registers" $level [dict size $planned] $spare_count \
    $used_text $tie_count [llength $registers]]
finish
