source [file join [file dirname [info script]] geometry.tcl]

# COLUMN AND CHANNELS
# The top's utilization is the cell area in the control column over the column less its SRAMs and their
# keep-outs. Cells east of the column stand in the channels and margins round the tiles and are counted apart.
set block [ord::get_db_block]
set geometry [array_geometry]
dict with geometry {}
set halo $::env(SRAM_HALO)

set column_area [expr { ($column_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set keep_out 0.0
set column_cells 0
set column_cell_area 0.0
set channel_cells 0
set channel_cell_area 0.0
set channel_kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if { [$master isBlock] } {
    if { [$master getName] ne "isect_tile" } {
      set x0 [expr { max($x0 - $halo, $core_x0) }]
      set y0 [expr { max($y0 - $halo, $core_y0) }]
      set x1 [expr { min($x1 + $halo, $core_x1) }]
      set y1 [expr { min($y1 + $halo, $core_y1) }]
      set keep_out [expr { $keep_out + ($x1 - $x0) * ($y1 - $y0) }]
    }
    continue
  }
  if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  set area [master_area_um2 $master]
  if { $x0 < $column_x1 } {
    incr column_cells
    set column_cell_area [expr { $column_cell_area + $area }]
  } else {
    incr channel_cells
    set channel_cell_area [expr { $channel_cell_area + $area }]
    regsub {x[0-9p]+f?_ASAP7.*$} [$master getName] {} kind
    dict incr channel_kinds $kind
  }
}
set placeable [expr { $column_area - $keep_out }]

set file [open $::env(REPORTS_DIR)/3_place_summary.txt a]
puts $file [format "column_width_um %.3f" [expr { $column_x1 - $core_x0 }]]
puts $file [format "column_placeable_um2 %.1f" $placeable]
puts $file "column_cells $column_cells"
puts $file [format "column_cell_area_um2 %.1f" $column_cell_area]
puts $file [format "column_utilization_pct %.1f" [expr { 100.0 * $column_cell_area / $placeable }]]
puts $file "channel_cells $channel_cells"
puts $file [format "channel_cell_area_um2 %.1f" $channel_cell_area]
puts $file "channel_cell_kinds [lsort -stride 2 -index 1 -integer -decreasing [dict get $channel_kinds]]"
puts $file [format "channel_x_um %.3f" $channel_x]
puts $file [format "channel_y_um %.3f" $channel_y]
close $file

# CONGESTION
# A trial global route of a copy tells whether the placement will route, and writes where it crowds.
source $::env(LAYOUT_OPTIONS_TCL)
set routable [layout_routable $::env(REPORTS_DIR)/3_place_congestion.rpt]
set file [open $::env(REPORTS_DIR)/3_place_summary.txt a]
puts $file "routable $routable"
close $file
