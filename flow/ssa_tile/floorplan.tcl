# OUTLINE
# A square core at the starting utilization, rounded up to whole sites and to a multiple of
# eight rows so that every PE row gets a band of equal height.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

set side [expr {sqrt([cell_area_um2] / $utilization)}]
set rows [expr {$pe_rows * int(ceil($side / $row_height / $pe_rows))}]
set sites [expr {int(ceil($side / $site_width))}]

# A release that keeps an earlier outline names its core in sites and rows.
if {[info exists core_size]} {
    lassign $core_size sites rows
}
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin

puts "floorplan: [format %.0f [cell_area_um2]] um2 of cells, core [format %.2f [expr {$sites * $site_width}]] x [format %.2f [expr {$rows * $row_height}]] um"
