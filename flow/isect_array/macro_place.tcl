source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [array_geometry]
dict with geometry {}

# Names are matched as regular expressions, since the netlist may escape the brackets of generate blocks.
proc find_macro { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 821 "Expected one $master_name named $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_fixed { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# TILES
# Sixteen tiles in R0, row 0 north and column 0 west, so that each east pin faces its west partner.
for { set row 0 } { $row < 4 } { incr row } {
  for { set col 0 } { $col < 4 } { incr col } {
    set tile [find_macro $block isect_tile "^u_tile_r${row}c${col}$"]
    place_fixed $tile {*}[tile_origin $geometry $row $col] R0
  }
}

# RAY STORE
# The three macros stand flush with the west edge beside the request pins, mirrored so that their pins face east
# into the column. The small one sits between the two halves of the ray, which keeps their read paths alike.
set halo $::env(SRAM_HALO)
set store [list \
  [find_macro $block fakeram_256x128 {u_ray_store.*u_ray_high}] \
  [find_macro $block fakeram7_256x32 {u_ray_store.*u_label}] \
  [find_macro $block fakeram_256x128 {u_ray_store.*u_ray_low}]]
set store_height [expr { 2 * 2 * $halo }]
foreach macro $store {
  lassign [master_size [[$macro getMaster] getName]] width height
  set store_height [expr { $store_height + $height }]
}
set y [snap_down [expr { ($core_y0 + $core_y1 + $store_height) / 2 }] $::grid_y]
foreach macro $store {
  lassign [master_size [[$macro getMaster] getName]] width height
  set y [snap_down [expr { $y - $height }] $::grid_y]
  place_fixed $macro $core_x0 $y MY
  set y [expr { $y - 2 * $halo }]
}
lassign [master_size fakeram_256x128] store_width

# LEAF BUFFERS
# Each row's buffer stands level with its row, pins facing the row's first tile. The strips on either side hold
# the ray store's read registers (west) and the row's dispatcher (east), and are equal.
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set free_x0 [expr { $core_x0 + $store_width + $halo }]
set strip [expr { ($column_x1 - $free_x0 - $buffer_width - 2 * $halo) / 2 }]
set buffer_x [snap_down [expr { $free_x0 + $strip + $halo }] $::grid_x]
for { set row 0 } { $row < 4 } { incr row } {
  set buffer [find_macro $block fakeram7_64x256 "g_leaf_buffer\\\\?\\\[$row\\\\?\\\]"]
  set row_y [lindex [tile_origin $geometry $row 0] 1]
  set y [snap_down [expr { $row_y + ($tile_height - $buffer_height) / 2 }] $::grid_y]
  place_fixed $buffer $buffer_x $y MY
}

# CHANNELS
# Everything east of the column is channel or margin round the tiles, open only to clock, repair and tie cells.
# The column's own logic is fenced into the column by an inclusive region, which binds its members alone: port
# buffers, tie cells and the buffers that later steps add join no group and may stand in the channels.
set region [odb::dbRegion_create $block control_column]
$region setRegionType INCLUSIVE
set dbu [$block getDbUnitsPerMicron]
odb::dbBox_create $region [expr { round($core_x0 * $dbu) }] [expr { round($core_y0 * $dbu) }] \
  [expr { round($column_x1 * $dbu) }] [expr { round($core_y1 * $dbu) }]
set group [odb::dbGroup_create $region control_column]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]] } {
    continue
  }
  $group addInst $inst
  incr members
}

set column_width [expr { $column_x1 - $core_x0 }]
puts [format "Macros: array at %.3f %.3f, channels %.3f um across and %.3f um between rows, column %.3f um wide" \
  $array_x0 $array_y0 $channel_x $channel_y $column_width]
puts "Macros: $members cells fenced into the control column"
