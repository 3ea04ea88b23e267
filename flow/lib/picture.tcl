source [file dirname [info script]]/kit.tcl

set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set vts {LVT SLVT}
set macro_lefs {}
source $flow_dir/$level/setup.tcl

read_lef [kit_tech_lef]
foreach file [concat [kit_cell_lefs $vts] $macro_lefs] { read_lef $file }
# The viewer cannot read the layout tool's database, so it takes the stage's DEF.
read_def $build/$stage.def

# Supply straps and fill hide the cells at this scale. The display settings hold only inside a
# GUI session, which runs offscreen here. With PICTURE_HIGHLIGHT set to instance name patterns
# (such as spare_*, or a list of names), the picture shows only the macros and the matching cells,
# highlighted, and is written as STAGE_highlight.png.
set highlight [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]
proc draw {file} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::highlight ne ""} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        foreach pattern $::highlight { select -type Inst -name $pattern -highlight 0 }
    }
    gui::fit
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    save_image -area $area -width $::env(PICTURE_WIDTH) $file
}
set name [expr {$highlight eq "" ? "$stage.png" : "${stage}_highlight.png"}]
gui::show "draw [file normalize $build/pictures/$name]" false
