source $::env(FLOW_COMMON)/clock_wires.tcl
source $::env(LAYOUT_OPTIONS_TCL)
layout_skip_noise_repair
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [array_geometry]
dict with geometry {}

# Each trunk buffer takes the given pins off their net, so the trunk is built from the leaves up.
set ::clock_trunk {}
proc trunk_buffer { name pins x y { cell "" } } {
  if { $cell eq "" } {
    set cell $::env(CLOCK_TRUNK_BUFFER)
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_clk]
  set name [get_full_name $inst]
  lappend ::clock_trunk $name
  return [get_pins $name/A]
}

proc output_net { pin } {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name [$pin instance]]/Y]]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. They are
# taken off the clock here and hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [$inst getName]
    $iterm disconnect
  }
}

# CHANNELS
# Row r's tiles take the clock in the middle of their north edges, so their pins stand in the channel above the
# row, the north margin for row 0. The spine runs down the channel between tile columns 1 and 2.
set spine_x [expr { [lindex [tile_origin $geometry 0 1] 0] + $tile_width + $channel_x / 2.0 }]
set west_x [expr { [lindex [tile_origin $geometry 0 0] 0] + $tile_width + $channel_x / 2.0 }]
set east_x [expr { [lindex [tile_origin $geometry 0 2] 0] + $tile_width + $channel_x / 2.0 }]
set column_channel_x [expr { ($column_x1 + $array_x0) / 2.0 }]
set trunk_x [expr { ($array_x1 + $core_x1) / 2.0 }]
set top_y [expr { ($array_y1 + $core_y1) / 2.0 }]
set row_y {}
for { set row 0 } { $row < 4 } { incr row } {
  set y [expr { [lindex [tile_origin $geometry $row 0] 1] + $tile_height + $channel_y / 2.0 }]
  lappend row_y [expr { $row == 0 ? $top_y : $y }]
}
set centre_y [expr { ([lindex $row_y 0] + [lindex $row_y 3]) / 2.0 }]

# TILE H-TREE
# Each row's four pins hang on two leaf buffers at the crossings west and east of the spine, which a row buffer
# on the spine drives. Two half buffers and the centre buffer close the tree along the spine.
set row_inputs {}
for { set row 0 } { $row < 4 } { incr row } {
  set y [lindex $row_y $row]
  set leaf_inputs {}
  foreach half {0 1} x [list $west_x $east_x] {
    set pins {}
    foreach col [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
      lappend pins [get_pins u_tile_r${row}c${col}/clk]
    }
    lappend leaf_inputs [trunk_buffer clock_leaf_r${row}_$half $pins $x $y]
  }
  lappend row_inputs [trunk_buffer clock_row_r$row $leaf_inputs $spine_x $y]
}
set half_inputs {}
foreach half {0 1} {
  set y [expr { ([lindex $row_y [expr { 2 * $half }]] + [lindex $row_y [expr { 2 * $half + 1 }]]) / 2.0 }]
  lappend half_inputs [trunk_buffer clock_half_$half [lrange $row_inputs [expr { 2 * $half }] \
    [expr { 2 * $half + 1 }]] $spine_x $y]
}

# The tiles' own trees come on top of this one, so the tile tree is delayed by whole stages at the centre
# until the tiles' registers are clocked with the column's.
set tile_inputs $half_inputs
for { set stage 0 } { $stage < $::env(CLOCK_TILE_STAGES) } { incr stage } {
  set y [expr { $centre_y + 2.0 * ($stage + 1) }]
  set tile_inputs [list [trunk_buffer clock_tiles_$stage $tile_inputs $spine_x $y]]
}

# CONTROL COLUMN
# Every other clock pin of the column hangs on a tap in its middle, from which the tree builder clocks it.
set column_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [[$inst getMaster] getName] eq "isect_tile" || [$inst getName] in $::clock_trunk
       || [string match u_clk_div.* [$inst getName]] } {
    continue
  }
  lappend column_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
set column_y [lindex $row_y 2]
set column_input [trunk_buffer clock_column_tap $column_pins [expr { ($core_x0 + $column_x1) / 2.0 }] $column_y]
set ::column_tap_net [output_net $column_input]

# CLOCK DIVIDER
# clk_div takes a tap of its own off the column's branch, up the channel beside the column. The divider is then
# clocked ahead of the column's registers by about the delay of the divider, the test mux and the AXI4-Lite tree,
# so that the AXI4-Lite registers are clocked with the core registers.
# In scan shift the test mux passes the tap itself, without the divider's delay from clock to output, so the
# mux's clock input hangs behind buffers beside the divider that stand for that delay. They are weak buffers of
# the divider's own flavor, so that their delay follows the divider's from corner to corner.
lassign [[$block findInst u_clk_div.u_divider] getLocation] divider_x divider_y
set dbu [$block getDbUnitsPerMicron]
set shift_input [get_pins u_clk_div.u_clock_mux.u_mux/B1]
for { set stage 0 } { $stage < $::env(CLOCK_SHIFT_STAGES) } { incr stage } {
  set shift_input [trunk_buffer clock_shift_$stage [list $shift_input] [expr { double($divider_x) / $dbu }] \
    [expr { double($divider_y) / $dbu }] $::env(CLOCK_SHIFT_BUFFER)]
}
set divider_pins [list [get_pins u_clk_div.u_divider/CLK] $shift_input]
set divider_input [trunk_buffer clock_divider_tap $divider_pins $column_channel_x $top_y]
set divider_stages $::env(CLOCK_DIVIDER_STAGES)
for { set stage 1 } { $stage < $divider_stages } { incr stage } {
  set y [expr { $top_y - ($top_y - $column_y) * $stage / $divider_stages }]
  set divider_input [trunk_buffer clock_divider_$stage [list $divider_input] $column_channel_x $y]
}
set ::axi_clock_net [get_full_name [get_nets -of_objects [get_pins u_clk_div.u_clock_mux.u_mux/Y]]]

# The column's branch runs from the centre down the spine and west along the channel between rows 1 and 2. Buffers
# that share a crossing with one of the tile tree stand a micron apart, so that legalizing moves neither far.
set column_input [trunk_buffer clock_column_3 [list $column_input $divider_input] $column_channel_x $column_y]
set column_input [trunk_buffer clock_column_2 [list $column_input] $west_x [expr { $column_y - 1.0 }]]
set column_input [trunk_buffer clock_column_1 [list $column_input] [expr { $spine_x - 1.0 }] [expr { $column_y - 1.0 }]]

# TRUNK
# From the port at the northeast corner west along the north margin and down the spine to the centre.
set upper_y [expr { ($top_y + [lindex $row_y 1]) / 2.0 }]
set trunk_input [trunk_buffer clock_centre [concat $tile_inputs [list $column_input]] $spine_x $centre_y]
set trunk_input [trunk_buffer clock_trunk_3 [list $trunk_input] $spine_x [expr { ($upper_y + $centre_y) / 2.0 }]]
set trunk_input [trunk_buffer clock_trunk_2 [list $trunk_input] [expr { $spine_x - 1.0 }] [expr { $top_y - 1.0 }]]
set trunk_input [trunk_buffer clock_trunk_1 [list $trunk_input] [expr { ($trunk_x + $spine_x) / 2.0 }] $top_y]
set trunk_input [trunk_buffer clock_trunk_0 [list $trunk_input] $trunk_x $top_y]

# The trunk keeps its cells, places and layers through later repair.
set_dont_touch $::clock_trunk
layout_route_on_layers [lmap name $::clock_trunk { get_nets -of_objects [get_pins $name/Y] }] $::env(CLOCK_TRUNK_LAYERS)

# GATED TREES
# The trees behind the clock gates and the test mux are built first, so that the column's tree, built from its
# tap by the flow, balances the gates by the delay behind them.
set gated_nets [list $::axi_clock_net]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend gated_nets [$net getName]
    }
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list $::column_tap_net]]]
puts "Clock trunk: [llength $::clock_trunk] buffers, [llength $gated_nets] gated trees"
