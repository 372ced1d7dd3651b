source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# The channel obstructions served only to keep M6 straps out of the channels; the tiles' nets need M6 there.
foreach obstruction $::channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# TILE BLOCKAGES
# No top-level signal runs over a tile. The tile's abstract closes M1 to M6, and M7 is closed here to all but
# the supply straps. They are made after the grid, which would else keep its own M7 straps off the tiles.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "isect_tile" } {
    set box [$inst getBBox]
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
  }
}

# FEED POINTS
# The cluster's grid lands on the M9 straps through pads of PAD_WIDTH on a BUMP_PITCH grid for each rail, the
# two rails offset by half a pitch. Each pad feeds the straps of its net that pass under it, or the nearest one.
# The points are written out for the sign-off configuration's power sources.
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(PAD_WIDTH)
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set file [open $::env(REPORTS_DIR)/2_feed_points.toml w]
foreach net_name {VDD VSS} offset [list 0.0 [expr { $pitch / 2.0 }]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  for { set y [expr { $die_y0 + $pitch / 2.0 + $offset }] } { $y < $die_y1 } { set y [expr { $y + $pitch }] } {
    for { set x [expr { $die_x0 + $pitch / 2.0 + $offset }] } { $x < $die_x1 } { set x [expr { $x + $pitch }] } {
      set under {}
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if { abs($strap - $x) <= $pad / 2.0 } {
          lappend under $strap
        }
        if { abs($strap - $x) < abs($nearest - $x) } {
          set nearest $strap
        }
      }
      if { [llength $under] == 0 } {
        set under [list $nearest]
      }
      foreach strap $under {
        lappend points [format {["M9", %.3f, %.3f]} $strap $y]
      }
    }
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

source [file join [file dirname [info script]] pins.tcl]
