set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

proc port_names { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# M6 STRAPS
# The supply straps cross both side edges on M6, so an M6 pin must keep clear of them by a spacing and a half pin.
set strap_bands {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M6" } {
        lappend strap_bands [list [expr { double([$box yMin]) / $dbu - 0.08 }] [expr { double([$box yMax]) / $dbu + 0.08 }]]
      }
    }
  }
}

proc clear_of_straps { y bands } {
  foreach band $bands {
    if { $y > [lindex $band 0] && $y < [lindex $band 1] } {
      return 0
    }
  }
  return 1
}

# SIDE EDGES
# Stream input and hit-chain output enter on the west edge, their partners leave on the east edge at the same
# height and on the same layer, so that tiles abut in a row. Layers alternate between M4 and M6 along the edge.
set west_ports [concat [port_names $block stream_in_*] [port_names $block chain_out_*]]
set pitch [expr { ($core_y1 - $core_y0) / [llength $west_ports] }]
set index 0
set partners {}
foreach west $west_ports {
  regsub {^stream_in_} $west stream_out_ east
  regsub {^chain_out_} $east chain_in_ east
  if { [$block findBTerm $east] eq "NULL" } {
    utl::error FLW 801 "Port $west has no partner $east on the east edge."
  }
  set y [expr { $core_y0 + ($index + 0.5) * $pitch }]
  set layer [expr { $index % 2 == 0 ? "M4" : "M6" }]
  if { $layer eq "M6" && ![clear_of_straps $y $strap_bands] } {
    set layer M4
  }
  place_pin -pin_name $west -layer $layer -location [list $die_x0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
  lappend partners $west $east
  incr index
}

# Snapping to a free track could part two partners, so each pair is compared as placed.
proc pin_shape { block name } {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
}
foreach {west east} $partners {
  if { [pin_shape $block $west] ne [pin_shape $block $east] } {
    utl::error FLW 803 "Pins $west and $east differ in layer or height: [pin_shape $block $west], [pin_shape $block $east]."
  }
}

# NORTH EDGE
# The clock enters in the middle of the north edge. Each chain's scan input and output stand over its share of
# the width, since the chains are stitched in vertical bands of the die.
set die_width [expr { $die_x1 - $die_x0 }]
place_pin -pin_name clk -layer M5 -location [list [expr { $die_x0 + $die_width / 2 }] $die_y1] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $die_x0 + $die_width / 2 - 0.5 }] $die_y1] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr { $die_x0 + $die_width / 2 + 0.5 }] $die_y1] -force_to_die_boundary

set chains $::env(SCAN_CHAINS)
set band [expr { $die_width / $chains }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set x_in [expr { $die_x0 + ($chain + 0.3) * $band }]
  set x_out [expr { $die_x0 + ($chain + 0.7) * $band }]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x_in $die_y1] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x_out $die_y1] -force_to_die_boundary
}

# Every port is placed here, so the flow's own pin placer has nothing left to choose.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED} } {
    utl::error FLW 802 "Port [$bterm getName] has no place on the floorplan."
  }
}
