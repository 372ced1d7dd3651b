source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VERTICAL CHANNELS
# The tiles' stream and chain pins cross the channels between tile columns on M4 and M6, at heights that the
# tile chose clear of its own straps. The top's M6 straps are kept out of those channels by obstructions that
# live only while the grid is built; the rails there reach the grid through the M5 straps.
set block [ord::get_db_block]
set geometry [array_geometry]
set ::channel_obstructions {}
for { set col 0 } { $col < 5 } { incr col } {
  if { $col == 0 } {
    set x0 [dict get $geometry column_x1]
  } else {
    set x0 [expr { [lindex [tile_origin $geometry 0 [expr { $col - 1 }]] 0] + [dict get $geometry tile_width] }]
  }
  if { $col == 4 } {
    set x1 [dict get $geometry core_x1]
  } else {
    set x1 [lindex [tile_origin $geometry 0 $col] 0]
  }
  lappend ::channel_obstructions [create_obstruction -layer M6 \
    -region [list $x0 [dict get $geometry array_y0] $x1 [dict get $geometry array_y1]]]
}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 where cells stand, then M7 over everything and M8 and M9 for power
# alone. The M9 straps carry the supply pins. Via arrays between M6 and M7 and between M8 and M9 are given a cut
# pitch, since the default arrays break the deck's via spacing there.
# The grid is fed only at the cluster's bumps, 50 um apart for each rail, so most of the drop lies in spreading
# the current over M8 and M9. Their straps are as wide as the deck allows (2 um) at the least spacing it allows
# between long straps (1 um), and dense enough that two or three of each rail pass under every 16 um pad. The
# offset places a strap's centre line, so the feed points do not move with the width.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The M7 straps cross each tile and land on its M6 supply straps.
define_pdn_grid -name tiles -macro -cells isect_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins run east to west on M4. Over an SRAM the M5 straps stand three times as dense as in the
# core grid, since the narrow ray-store label SRAM, at the west edge, was crossed by only one strap of each rail
# and had the largest drop of the block.
# VSS has no bump west of x = 44 um, so the west SRAMs' ground current crosses the column on M8. Over an SRAM the
# M7 straps stand twice as dense as in the core grid and join M8 there, since the label SRAM kept the largest VSS
# drop of the block with the wider M8 and M9 straps alone.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
