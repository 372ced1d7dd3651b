source $::env(FLOW_COMMON)/scan.tcl

# The flow's floorplan step resizes before any of its steps bars cells, so the barred cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

# CELL AREA
# The scan swap comes after this step, so its growth is counted here to keep the placed tile at the target.
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [master_area_um2 $master] }]
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name ne "" } {
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_growth [expr { $scan_growth + [master_area_um2 $twin] - [master_area_um2 $master] }]
  }
}

# DIE
# The core side is a multiple of 1.08 um, which holds whole rows (0.27 um) and whole sites (0.054 um).
set grid 1.08
set margin $::env(CORE_MARGIN)
set core_area [expr { ($cell_area + $scan_growth) / ($::env(TARGET_UTILIZATION) / 100.0) }]
set core_side [expr { ceil(sqrt($core_area) / $grid) * $grid }]
set die_side [expr { $core_side + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_side }] [expr { $margin + $core_side }]]

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, core %.2f um square, utilization %.1f%%" \
  $cell_area $scan_growth $core_side [expr { 100.0 * ($cell_area + $scan_growth) / ($core_side * $core_side) }]]
