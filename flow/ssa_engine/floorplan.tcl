# QUERIES
proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Mean x or y of some of a master's pins, in microns from its origin.
proc pin_center {master names axis} {
    set sum 0.0
    set count 0
    foreach name $names {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            error "[$master getName] has no pin $name"
        }
        set box [$mterm getBBox]
        if {$axis eq "x"} {
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        } else {
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        incr count
    }
    microns [expr {$sum / $count}]
}

# SITE
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# MACRO GROUPS
set tiles [instances_of $tile_master $tile_pattern]
set act_srams [instances_of $act_sram_master $act_sram_pattern]
set wgt_srams [instances_of $wgt_sram_master $wgt_sram_pattern]
set acc_srams [instances_of $acc_sram_master $acc_sram_pattern]
foreach {group count} [list tiles 8 act_srams 8 wgt_srams 2 acc_srams 6] {
    if {[llength [set $group]] != $count} {
        error "floorplan: found [llength [set $group]] $group, expected $count"
    }
}

set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master_db getWidth]]
set tile_height [microns [$tile_master_db getHeight]]
set act_width [microns [[[lindex $act_srams 0] getMaster] getWidth]]
set act_height [microns [[[lindex $act_srams 0] getMaster] getHeight]]
set wgt_width [microns [[[lindex $wgt_srams 0] getMaster] getWidth]]
set wgt_height [microns [[[lindex $wgt_srams 0] getMaster] getHeight]]
set acc_width [microns [[[lindex $acc_srams 0] getMaster] getWidth]]
set acc_height [microns [[[lindex $acc_srams 0] getMaster] getHeight]]

# OUTLINE
# Columns from the west: margin, buffer SRAM A, band channel, buffer SRAM B, channel, two tile
# columns and the ring strip. The buffer SRAMs are taller than a tile row and the channels
# between tile rows stay at the specification's 10 um, so the SRAM stack is centered on the array
# and stands over it by the overhang at both ends. The overhang lies west of the strips, so the
# outline grows only where it is the taller of the two.
set row_pitch [expr {$tile_height + $tile_channel}]
set band_pitch [expr {max($row_pitch, $act_height + $band_gap)}]
set array_height [expr {4 * $tile_height + 3 * $tile_channel}]
set overhang [expr {max(0.0, (3 * $band_pitch + $act_height - $array_height) / 2.0)}]
set south_strip [expr {$south_gap + $acc_height + $accumulator_channel}]
set north_strip [expr {$north_gap + $wgt_height + $north_margin}]

set core_width [expr {$west_margin + 2 * $act_width + $band_channel + $tile_channel \
                      + 2 * $tile_width + $tile_channel + $east_strip}]
set core_height [expr {max($south_strip, $overhang) + $array_height + max($north_strip, $overhang)}]
set core_width [snap [expr {$core_width + 0.5 * $site_width}] $site_width]
set core_height [snap [expr {$core_height + 0.5 * $row_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ARRAY ORIGIN
set core_x0 $core_margin
set core_y0 $core_margin
set array_x0 [expr {$core_x0 + $west_margin + 2 * $act_width + $band_channel + $tile_channel}]
set array_y0 [expr {$core_y0 + max($south_strip, $overhang)}]
set array_y1 [expr {$array_y0 + $array_height}]
