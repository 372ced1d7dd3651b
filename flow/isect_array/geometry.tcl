source $::env(FLOW_COMMON)/util.tcl

# GRID
# Tiles and SRAMs stand where every pin lands on its track: x on 0.432 um (M5 tracks and sites), y on 0.192 um
# (M4 and M6 tracks). Core sides are whole multiples of 1.08 um, which holds rows and sites.
set ::grid_x 0.432
set ::grid_y 0.192
set ::core_grid 1.08

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 820 "No LEF for $name."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# TILE PITCH
# The channel is the widest that fits the grid and stays within CHANNEL_MAX.
proc tile_pitch {} {
  lassign [master_size isect_tile] width height
  set pitch_x [snap_down [expr { $width + $::env(CHANNEL_MAX) }] $::grid_x]
  set pitch_y [snap_down [expr { $height + $::env(CHANNEL_MAX) }] $::grid_y]
  return [list $width $height $pitch_x $pitch_y]
}

# ARRAY
# The array stands at the east end of the core, a channel's margin from its east edge and centred between the
# north and south edges. Everything west of it, less one channel, is the control column.
proc box_um { box } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

proc array_geometry {} {
  lassign [tile_pitch] width height pitch_x pitch_y
  lassign [box_um [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set channel_x [expr { $pitch_x - $width }]
  set channel_y [expr { $pitch_y - $height }]
  set array_width [expr { 3 * $pitch_x + $width }]
  set array_height [expr { 3 * $pitch_y + $height }]
  set array_x0 [snap_down [expr { $core_x1 - $channel_x - $array_width }] $::grid_x]
  set array_y0 [snap_down [expr { ($core_y0 + $core_y1 - $array_height) / 2 }] $::grid_y]
  set column_x1 [expr { $array_x0 - $channel_x }]
  return [dict create tile_width $width tile_height $height pitch_x $pitch_x pitch_y $pitch_y \
    channel_x $channel_x channel_y $channel_y array_x0 $array_x0 array_y0 $array_y0 \
    array_x1 [expr { $array_x0 + $array_width }] array_y1 [expr { $array_y0 + $array_height }] \
    core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 column_x1 $column_x1]
}

# Row 0 is the north row and column 0 the west column.
proc tile_origin { geometry row col } {
  set x [expr { [dict get $geometry array_x0] + $col * [dict get $geometry pitch_x] }]
  set y [expr { [dict get $geometry array_y1] - [dict get $geometry tile_height] - $row * [dict get $geometry pitch_y] }]
  return [list $x $y]
}
