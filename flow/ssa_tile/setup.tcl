set top ssa_tile
set rtl_files {rtl/ssa_tile.v rtl/ssa_pe.v rtl/booth_encode.v rtl/clock_gate.v}

# LIBRARIES
set vts {LVT SLVT}
set corners {SS FF}

# SYNTHESIS
set synth_effort high
set synth_late_derate 1.10

# FLOORPLAN
set utilization 0.72                    ;# of the core, cells counted after the scan swap
set core_margin 1.08
set pe_rows 8
set pe_columns 6

# POWER GRID
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PLACEMENT
set place_density 0.72
set scan_groups {{clk 0 4}}

# CLOCK TREE AND REPAIR
# Hold is repaired 6 ps past zero, because flat timing at the top reads hold inside the tile
# 4 to 6 ps worse than the tile alone.
set clock_skew 25
set clock_slew 50
set hold_margin 6

# The kit's delay cells are freed for hold. The scan chains alone need about a thousand
# hold cells, and a delay cell holds longer than a buffer of the same area.
set hold_cells {HB*}

# Setup is repaired 10 ps past zero, since OpenSTA read the routed tile 9 ps worse than the
# layout tool did on the same parasitics.
set setup_margin 10

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25

# The flow times shift and functional paths in one session, so the scan enable is left free and
# shift paths get hold repair. Sign-off holds it by case analysis in each mode.
set free_case_ports {scan_en}

# RELEASE VARIANT
# A release's own settings (FLOW_VARIANT) come last and change only what they name.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file dirname [info script]]/$::env(FLOW_VARIANT).tcl
}
