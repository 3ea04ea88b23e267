# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE GRID
# M1/M2 rails and M5 straps climb by stacked vias to an M8/M9 mesh, whose M9 straps are the
# engine's supply pins. There are no M6 or M7 straps outside the tiles, because M6 is the only
# horizontal signal layer over the SRAMs and the activation data crosses the buffer SRAMs on it.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 3.0

# Vias from M6 up need a wider cut pitch than pdngen's default, or the V6 and V8 spacing rules
# fail.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# TILES
# M7 straps over each tile cross its M6 supply pins and meet the M8 mesh. The engine's own
# straps stop a micron short of the tiles, because an M8 strap that crosses a tile edge
# otherwise gets an M5 via stack right where the tile's south pins leave, and the router
# shorted those pins' wires against it.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_strap_pitch -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMS
# M5 straps cross the M4 supply pins and climb to the mesh like the engine's own. The
# accumulator and weight SRAMs draw the most current for their width, so their straps are
# twice as dense and their stacks have seven rows, the most that keeps each M6 landing under
# the 0.64 um maximum width of M6. The activation SRAMs keep two rows, because the activation
# data crosses them on M6, and their size gives them enough stacks.
define_pdn_grid -name act_srams -macro -cells [list $act_sram_master] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid act_srams -layer M5 -width 0.12 -spacing 0.072 -pitch $act_sram_m5_strap_pitch -offset 1.0
add_pdn_connect -grid act_srams -layers {M4 M5}
add_pdn_connect -grid act_srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

define_pdn_grid -name srams -macro -cells [list $wgt_sram_master $acc_sram_master] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
