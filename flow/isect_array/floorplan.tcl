source $::env(FLOW_COMMON)/scan.tcl
source [file join [file dirname [info script]] geometry.tcl]

# CELL AREA
# Only the control column's own cells count. The scan swap comes after this step, so its growth is counted here.
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + [master_area_um2 $master] }]
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name ne "" && ![excluded_from_scan [$inst getName]] } {
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_growth [expr { $scan_growth + [master_area_um2 $twin] - [master_area_um2 $master] }]
  }
}

# HEIGHT
# The tile array and a channel's margin above and below it set the core's height.
lassign [tile_pitch] tile_width tile_height pitch_x pitch_y
set channel_x [expr { $pitch_x - $tile_width }]
set array_width [expr { 3 * $pitch_x + $tile_width }]
set array_height [expr { 3 * $pitch_y + $tile_height }]
set core_height [snap_up [expr { $array_height + 2 * $::env(CHANNEL_MAX) }] $::core_grid]

# COLUMN WIDTH
# The column spans the core's height, and its width gives the column's cells the target utilization over what the
# SRAMs and their keep-outs leave. The ray store stands flush with the west edge, so its keep-outs have three sides.
set halo $::env(SRAM_HALO)
set keep_out 0.0
foreach name {fakeram_256x128 fakeram_256x128 fakeram7_256x32} {
  lassign [master_size $name] width height
  set keep_out [expr { $keep_out + ($width + $halo) * ($height + 2 * $halo) }]
}
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set keep_out [expr { $keep_out + 4 * ($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo) }]

# Placement adds port buffers, timing-driven buffers and the repair's sizing. Where COLUMN_PLACED_AREA gives the
# column's standard-cell area as a placement measured it, the column is sized from that and rounded to the nearest
# step of the core; else the growth is estimated as a share of the scan netlist's column area (the outline at RTL
# freeze: 7.7% in the placement of commit ba0ffa3, where timing was met, and 9% in earlier ones that missed it).
set utilization [expr { $::env(TOP_UTILIZATION) / 100.0 }]
if { [info exists ::env(COLUMN_PLACED_AREA)] && $::env(COLUMN_PLACED_AREA) ne "" } {
  set place_growth [expr { $::env(COLUMN_PLACED_AREA) - $cell_area - $scan_growth }]
  set needed_area [expr { $::env(COLUMN_PLACED_AREA) / $utilization + $keep_out }]
  set column_width [expr { round($needed_area / $core_height / $::core_grid) * $::core_grid }]
} else {
  set place_growth [expr { ($cell_area + $scan_growth) * $::env(COLUMN_GROWTH_PCT) / 100.0 }]
  set needed_area [expr { ($cell_area + $scan_growth + $place_growth) / $utilization + $keep_out }]
  set column_width [snap_up [expr { $needed_area / $core_height }] $::grid_x]
}

# The ray store, the leaf buffers and a strip of logic on each side of the leaf buffers set a least width.
lassign [master_size fakeram_256x128] store_width store_height
set least_width [expr { $store_width + $halo + $buffer_width + 2 * $halo + 2 * $::env(COLUMN_STRIP_MIN) }]
if { $column_width < $least_width } {
  puts [format "Floorplan: column widened from %.2f um to the least width of %.2f um" $column_width $least_width]
  set column_width [snap_up $least_width $::grid_x]
}

# DIE
# The array stands east of the column behind a channel, with a channel's margin on its other three sides.
set margin $::env(CORE_MARGIN)
# The array is anchored at the east edge, so the rounding of the core lands in the column: the core is rounded to
# the nearest step rather than up, which keeps the column within half a step of its width.
set core_width [expr { round(($column_width + 2 * $channel_x + $array_width + $::grid_x) / $::core_grid) * $::core_grid }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]

# The column as the geometry will place it: the array snaps west onto the grid from the core's east edge.
set array_x0 [snap_down [expr { $margin + $core_width - $channel_x - $array_width }] $::grid_x]
set column_width [expr { $array_x0 - $channel_x - $margin }]
set placeable [expr { $column_width * $core_height - $keep_out }]
puts [format "Floorplan: tile %.2f x %.2f um, tile pitch %.3f x %.3f um" $tile_width $tile_height $pitch_x $pitch_y]
puts [format "Floorplan: column cells %.1f um2, scan growth %.1f um2, placement growth %.1f um2,\
  SRAM keep-outs %.1f um2" $cell_area $scan_growth $place_growth $keep_out]
puts [format "Floorplan: column %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" $column_width $core_height \
  [expr { 100.0 * ($cell_area + $scan_growth + $place_growth) / $placeable }] $die_width $die_height]
