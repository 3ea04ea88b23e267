# Every tool of the flow sources this file, so it holds plain Tcl only.
set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Vt flavour to the suffix of cell and file names
proc vt_tag {vt} {
    dict get {LVT L SLVT SL RVT R} $vt
}

# Liberty of one corner (SS, TT or FF) for the flavours given, the first flavour first
proc kit_libs {corner vts} {
    set dir $::kit_dir/lib/NLDM
    set files {}
    foreach vt $vts {
        lappend files \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

proc kit_tech_lef {} {
    return $::kit_dir/lef/asap7_tech_1x_201209.lef
}

proc kit_cell_lefs {vts} {
    lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::kit_dir [vt_tag $vt] }
}

proc kit_gds {vts} {
    lmap vt $vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::kit_dir [vt_tag $vt] }
}

# CELL RULES
# Weak x1p and xp sizes are barred to keep pin density routable, as the kit's own flow does.
# Flops without a scan twin are barred everywhere, and the scan flops and latches in synthesis
# only, since the floorplan swaps every DFFHQN for its SDFH twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set kit_synth_dont_use [concat $kit_dont_use {SDF*}]

set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

proc kit_cell {name vt} {
    return ${name}_ASAP7_75t_[vt_tag $vt]
}
