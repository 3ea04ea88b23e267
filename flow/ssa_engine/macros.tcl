# TILE ARRAY
# Tile row 0 carries array rows 0 to 7 and sits on top, so partial sums run south.
foreach inst $tiles {
    regexp $tile_pattern [$inst getName] -> tile_row tile_column
    set x [expr {$array_x0 + $tile_column * ($tile_width + $tile_channel)}]
    set y [expr {$array_y1 - $tile_height - $tile_row * $row_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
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
# The pair faces the loader channel above the gap between the tile columns, which is where the
# west and east top tiles take their weights.
set array_center [expr {$array_x0 + $tile_width + $tile_channel / 2.0}]
set wgt_y [expr {$array_y1 + $north_gap}]
foreach inst $wgt_srams {
    regexp $wgt_sram_pattern [$inst getName] -> half
    if {$half eq "low"} {
        set x [expr {$array_center - $wgt_channel / 2.0 - $wgt_width}]
        set orientation MY
    } else {
        set x [expr {$array_center + $wgt_channel / 2.0}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $wgt_y] -orientation $orientation
}

# ACCUMULATOR
# SRAM j holds columns 2j and 2j+1. Pair p (SRAMs 2p and 2p+1) faces its own channel and is
# centered under columns 4p to 4p+3, taken from the bottom tiles' psum_out pins.
for {set column 0} {$column < 12} {incr column} {
    set names {}
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend names "psum_out\[[expr {24 * ($column % 6) + $bit}]\]"
    }
    set tile_x [expr {$array_x0 + ($column / 6) * ($tile_width + $tile_channel)}]
    set column_x($column) [expr {$tile_x + [pin_center $tile_master_db $names x]}]
}
foreach inst $acc_srams {
    regexp $acc_sram_pattern [$inst getName] -> index
    set pair [expr {$index / 2}]
    set pair_x 0.0
    for {set column [expr {4 * $pair}]} {$column < 4 * $pair + 4} {incr column} {
        set pair_x [expr {$pair_x + $column_x($column) / 4.0}]
    }
    if {$index % 2 == 0} {
        set x [expr {$pair_x - $acc_channel / 2.0 - $acc_width}]
        set orientation MY
    } else {
        set x [expr {$pair_x + $acc_channel / 2.0}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $south_gap}]] -orientation $orientation
}

foreach inst [concat $tiles $act_srams $wgt_srams $acc_srams] {
    $inst setPlacementStatus FIRM
}
