source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [array_geometry]
dict with geometry {}
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

proc port_names { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ports_of { block patterns } {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [port_names $block $pattern]]
  }
  return $names
}

# Spreads ports evenly over a stretch of one edge. Side edges alternate M4 and M6, north and south edges take M5.
proc spread_pins { die names edge from to } {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set count [llength $names]
  set step [expr { ($to - $from) / $count }]
  set index 0
  foreach name $names {
    set position [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      west  { set location [list $die_x0 $position] }
      north { set location [list $position $die_y1] }
      south { set location [list $position $die_y0] }
    }
    if { $edge eq "west" } {
      set layer [expr { $index % 2 == 0 ? "M4" : "M6" }]
    } else {
      set layer M5
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Every ready and valid output of the west ports is gated by rst_n directly, so these stand at the north end of
# the edge, next to rst_n at the northwest corner, with the hit return below them. The request fills the ray
# store and the L1 response fills the leaf buffers of all four rows, so both buses want the middle of the edge:
# their pins are interleaved along the ray store and below it.
set store_y1 $core_y0
foreach inst [$block getInsts] {
  if { [string match "fakeram*" [[$inst getMaster] getName]] && [regexp {u_ray_store} [$inst getName]] } {
    set store_y1 [expr { max($store_y1, [lindex [box_um [$inst getBBox]] 3]) }]
  }
}

proc interleave { first second } {
  set merged {}
  set count [expr { [llength $first] + [llength $second] }]
  set taken 0
  for { set index 0 } { $index < $count } { incr index } {
    set due [expr { ($index + 1) * [llength $first] / double($count) }]
    if { ($taken < $due && $taken < [llength $first]) || $index - $taken >= [llength $second] } {
      lappend merged [lindex $first $taken]
      incr taken
    } else {
      lappend merged [lindex $second [expr { $index - $taken }]]
    }
  }
  return $merged
}

set gated [ports_of $block {req_ready hit_valid l1_req_valid l1_rsp_ready}]
set gated_y0 [expr { $core_y1 - [llength $gated] }]
spread_pins $die $gated west $gated_y0 $core_y1
spread_pins $die [ports_of $block {hit_ready hit_data*}] west $store_y1 $gated_y0
# Their valids and readies reach deep into the column's control, so they stand in the middle of the band.
set data [interleave [ports_of $block {req_data*}] [ports_of $block {l1_req_leaf* l1_rsp_data*}]]
set middle [expr { [llength $data] / 2 }]
set band [concat [lrange $data 0 [expr { $middle - 1 }]] [ports_of $block {req_valid l1_req_ready l1_rsp_valid}] \
  [lrange $data $middle end]]
spread_pins $die $band west $core_y0 $store_y1

# NORTH EDGE
# The core reset stands at the west end, beside the handshakes it gates. The AXI4-Lite slave and cfg_regs stand
# at the column's north end with the clock phase for clk_div beside them. aresetn gates the slave's readies and
# valids on their way out, from port to port within a tenth of the clk_axi period, so it stands among those five at
# the east end of the span, where cfg_regs places (run record "The AXI4-Lite reset at 45% of its period"). The clock
# enters at the northeast corner, where the cluster's spine lands.
set gated_axi {axi_awready axi_wready aresetn axi_arready axi_bvalid axi_rvalid}
set north {}
foreach name [ports_of $block {rst_n clk_div_phase axi_*}] {
  if { $name ni $gated_axi } {
    lappend north $name
  }
}
spread_pins $die [concat $north $gated_axi] north $core_x0 $column_x1
place_pin -pin_name clk -layer M5 -location [list [expr { ($array_x1 + $core_x1) / 2 }] $die_y1] -force_to_die_boundary

# SOUTH EDGE
# Each tile's chains leave the south edge below its own column of tiles, rows in order, every scan input beside
# its scan output. The top's own chains, the scan enable and the test mode stand below the control column.
set tile_chains $::env(TILE_SCAN_CHAINS)
for { set col 0 } { $col < 4 } { incr col } {
  set names {}
  for { set row 0 } { $row < 4 } { incr row } {
    set tile [expr { 4 * $row + $col }]
    for { set chain 0 } { $chain < $tile_chains } { incr chain } {
      set port [expr { $tile * $tile_chains + $chain }]
      lappend names "scan_in\[$port\]" "scan_out\[$port\]"
    }
  }
  set x0 [lindex [tile_origin $geometry 0 $col] 0]
  spread_pins $die $names south $x0 [expr { $x0 + $tile_width }]
}

set names {}
for { set port $::env(SCAN_FIRST_PORT) } { $port < $::env(SCAN_FIRST_PORT) + $::env(SCAN_CHAINS) } { incr port } {
  lappend names "scan_in\[$port\]" "scan_out\[$port\]"
}
lappend names scan_en test_mode
spread_pins $die $names south $core_x0 $column_x1

# Every port is placed here, so the flow's own pin placer has nothing left to choose.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED} } {
    utl::error FLW 802 "Port [$bterm getName] has no place on the floorplan."
  }
}
