set top ssa_engine
set rtl_files [lsort [lsearch -all -inline -not -regexp [glob rtl/*.v] {/(ssa_pe|booth_encode)\.v$}]]
set blackboxes {ssa_tile}

# LIBRARIES
set vts {LVT SLVT}
set corners {SS FF}

# MACROS
# The tile's views come from its own flow. An earlier abstract can stand in while the tile is
# not finished (TILE_VIEWS names its folder).
set tile_views build/ssa_tile
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap master $sram_masters { format %s/lef/%s.lef $kit_dir $master }]
lappend macro_lefs $tile_views/ssa_tile.lef
# Every corner that has a view, since the typical one is written from these too.
set macro_libs {}
foreach corner {SS TT FF} {
    set files [lmap master $sram_masters { format %s/lib/NLDM/%s.lib $kit_dir $master }]
    if {[file exists $tile_views/ssa_tile_$corner.lib]} {
        lappend files $tile_views/ssa_tile_$corner.lib
    }
    dict set macro_libs $corner $files
}

# Each group is found by its master and an instance name pattern whose groups give its place in
# the floorplan.
set tile_master ssa_tile
set tile_pattern {gen_row\D*(\d+)\D+gen_side\D*(\d+)}     ;# tile row, tile column
set act_sram_master fakeram7_256x256
set act_sram_pattern {gen_band\D*(\d+)\D.*gen_bank\D*(\d+)} ;# band, bank
set wgt_sram_master fakeram_256x64
set wgt_sram_pattern {u_sram_(low|high)}                  ;# half of the weight word
set acc_sram_master fakeregfile_128x64
set acc_sram_pattern {bank_sram\D*(\d+)}                  ;# column pair

# SYNTHESIS
set synth_effort high
set synth_late_derate 1.10

# FLOORPLAN
set core_margin 1.08
set west_margin 0.0
set band_channel 20.0
set band_gap 2.16
set tile_channel 10.0
set east_strip 6.0
set north_gap 6.0
set north_margin 1.0
set south_gap 2.0
set accumulator_channel 10.0

# PINS
set pin_horizontal_layers M6
set pin_vertical_layers M5
set pin_min_distance 5                  ;# tracks

# POWER GRID
set m5_strap_pitch 2.16
set act_sram_m5_strap_pitch 2.16
set sram_m5_strap_pitch 1.08            ;# accumulator and weight SRAMs
set m7_strap_pitch 10.8
set mesh_pitch 10.8

# PLACEMENT
# The tiles' chains run straight to scan ports 0 to 31. The engine's own flops make 15 chains
# on clk and one on ring_clk.
set place_density 0.60
set scan_groups {{clk 32 15} {ring_clk 47 1}}

# A synchronizer's first stage may feed only its second stage, so it never ends a chain on a
# scan-out port.
set scan_end_exclude {*sync_stage1*}

# CLOCK TREE AND REPAIR
set clock_skew 40
set clock_slew 50
set sram_clock_levels 2                 ;# tree levels above the leaf buffer
set hold_margin 6
set routed_hold_margin 2                 ;# ps; extracted hold came within 0.3 ps of sign-off's
set setup_margin 10

# The kit's delay cells are freed for hold. The input ports and the SRAM inputs need most of the
# hold cells, and a delay cell holds longer than a buffer of the same area.
set hold_cells {HB*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.15

# The flow times shift and functional paths in one session, so the scan enable is left free and
# shift paths get hold repair. Sign-off holds it by case analysis in each mode.
set free_case_ports {scan_en}

# RELEASE VARIANT
# A release's own settings (FLOW_VARIANT) come last and change only what they name.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file dirname [info script]]/$::env(FLOW_VARIANT).tcl
}
