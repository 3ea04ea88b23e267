# TILE ARRAY
# Tile row 0 carries array rows 0 to 7 and sits on top, so partial sums run south. Tile pins lie on
# the M4 and M5 tracks, so the tile steps are cut down to whole track pitches, which keeps every
# channel at or under its width instead of rounding it up.
set tech [ord::get_db_tech]
set x_pitch [microns [[$tech findLayer M5] getPitch]]
set y_pitch [microns [[$tech findLayer M4] getPitch]]
set column_step [expr {floor(($tile_width + $tile_channel) / $x_pitch + 1e-6) * $x_pitch}]
set row_step [expr {floor(($tile_height + $tile_channel) / $y_pitch + 1e-6) * $y_pitch}]
set tile_x0 [expr {round($array_x0 / $x_pitch) * $x_pitch}]
set tile_y0 [expr {round(($array_y1 - $tile_height) / $y_pitch) * $y_pitch}]
foreach inst $tiles {
    regexp $tile_pattern [$inst getName] -> tile_row tile_column
    set x [expr {$tile_x0 + $tile_column * $column_step}]
    set y [expr {$tile_y0 - $tile_row * $row_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
foreach inst $tiles {
    regexp $tile_pattern [$inst getName] -> tile_row tile_column
    set tile_at($tile_row,$tile_column) [$inst getBBox]
}
for {set tile_row 0} {$tile_row < 4} {incr tile_row} {
    set gaps [list [expr {[$tile_at($tile_row,1) xMin] - [$tile_at($tile_row,0) xMax]}]]
    if {$tile_row > 0} {
        foreach tile_column {0 1} {
            lappend gaps [expr {[$tile_at([expr {$tile_row - 1}],$tile_column) yMin] - [$tile_at($tile_row,$tile_column) yMax]}]
        }
    }
    foreach gap $gaps {
        if {[microns $gap] > $tile_channel + 1e-6} {
            error [format "floorplan: a channel of tile row %d is %.3f um wide" $tile_row [microns $gap]]
        }
    }
}

# CHANNELS BETWEEN TILE ROWS
# Above the tiles only M7 runs, so every top-level wire to the east tiles goes through these
# channels. The placer filled their west ends with the bands' skew registers, and the global
# route overflowed there. Soft blockages keep global placement out of them and still let the
# repairs put buffers on the straight tile-to-tile wires.
for {set tile_row 1} {$tile_row < 4} {incr tile_row} {
    set below $tile_at($tile_row,0)
    set above $tile_at([expr {$tile_row - 1}],1)
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$below xMin] [$below yMax] [$above xMax] [$above yMin]]
    $blockage setSoft
}

# ACTIVATION BUFFER
# Bank 0 (A) is mirrored and bank 1 (B) is not, so both pin edges face the band channel.
foreach inst $act_srams {
    regexp $act_sram_pattern [$inst getName] -> band bank
    set y [expr {$array_y0 - $overhang + (3 - $band) * $band_pitch}]
    if {$bank == 0} {
        set x [expr {$core_x0 + $west_margin}]
        set orientation MY
    } else {
        set x [expr {$core_x0 + $west_margin + $act_width + $band_channel}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# WEIGHT STORE
# The two halves stand at the outer ends of the north strip, over the outer edges of the tile
# columns, and face inwards. The low half (MY, pins east) feeds the west tiles and the high half
# (R0, pins west) the east tiles, so each half's logic lies between its pins and the loader in
# the middle. Placed back to back in the middle, the low half's logic split about evenly between
# its two sides.
set wgt_y [expr {$array_y1 + $north_gap}]
foreach inst $wgt_srams {
    regexp $wgt_sram_pattern [$inst getName] -> half
    if {$half eq "low"} {
        set x $tile_x0
        set orientation MY
    } else {
        set x [expr {$tile_x0 + $column_step + $tile_width - $wgt_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $wgt_y] -orientation $orientation
}

# ACCUMULATOR
# SRAM j holds columns 2j and 2j+1 and stands at the east end of their span, in R0, so that its
# pin edge faces the adders and result registers under those two columns. The last SRAM of the
# west tile column also takes the result handshake between the tile columns, so it stands at the
# west end of its span in MY, back to back with its neighbour, and faces east. SRAM 1 does the
# same: at the east end its pins faced a 15 um channel that it shared with SRAM 0's far side,
# and half of its logic was placed beyond SRAM 2. Column positions come from the bottom tiles'
# psum_out pins.
set acc_middle_sram 2
for {set column 0} {$column < 12} {incr column} {
    set names {}
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend names "psum_out\[[expr {24 * ($column % 6) + $bit}]\]"
    }
    set tile_x [expr {$tile_x0 + ($column / 6) * $column_step}]
    set column_x($column) [expr {$tile_x + [pin_center $tile_master_db $names x]}]
}
set column_pitch [expr {$tile_width / 6.0}]
foreach inst $acc_srams {
    regexp $acc_sram_pattern [$inst getName] -> index
    if {$index == $acc_middle_sram} {
        set x [expr {$column_x([expr {2 * $index}]) - $column_pitch / 2.0 + 1.0}]
        set orientation MY
    } elseif {$index == 1} {
        set x [expr {$column_x(2) - $column_pitch / 2.0 + 1.0}]
        set orientation MY
    } else {
        set x [expr {$column_x([expr {2 * $index + 1}]) + $column_pitch / 2.0 - $acc_width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $south_gap}]] -orientation $orientation
}

foreach inst [concat $tiles $act_srams $wgt_srams $acc_srams] {
    $inst setPlacementStatus FIRM
}
