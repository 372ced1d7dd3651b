# SRAM CLOCKS
# Each SRAM hangs on the nearest leaf of the column's tree that clocks registers alone, so that it is clocked
# with them and not ahead of them as the clock gates are.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*$::column_tap_net [$net getName]] } {
    continue
  }
  set gates 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $gates == 0 && $driver ne "NULL" } {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 830 "The column's tree has no leaf that clocks registers alone."
}
foreach name $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  $iterm connect $nearest
  puts [format "SRAM clock: %s on %s, %.1f um from its driver" $name [$nearest getName] \
    [expr { $best / double([$block getDbUnitsPerMicron]) }]]
}

# TEST MODE
# test_mode is constant in every mode, so no repair buffers its net, which runs from the south edge to the clock
# mux at the column's north end. It gets repeaters by hand, built from the mux back to the port.
proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set loads {}
set load_x 0.0
set load_y 0.0
foreach iterm [[$block findNet test_mode] getITerms] {
  lassign [pin_location $iterm] x y
  set load_x [expr { $load_x + $x }]
  set load_y [expr { $load_y + $y }]
  lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set load_x [expr { $load_x / [llength $loads] / $dbu }]
set load_y [expr { $load_y / [llength $loads] / $dbu }]
set span [expr { abs($load_x - $port_x) + abs($load_y - $port_y) }]
set stages [expr { int(ceil($span / $::env(REPEATER_DISTANCE))) }]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set share [expr { double($stages - $stage) / $stages }]
  set inst [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads -buffer_name test_mode_repeater \
    -net_name test_mode_repeater -location [list [expr { $port_x + ($load_x - $port_x) * $share }] \
    [expr { $port_y + ($load_y - $port_y) * $share }]]]
  set loads [get_pins [get_full_name $inst]/A]
}
puts [format "Test mode: %d repeaters over %.0f um" $stages $span]

# PORT BUFFERS
# A port that meets logic gets a buffer of its own. Placement gives every port one and keeps it, so this adds one
# only where a later step took it out.
source $::env(FLOW_COMMON)/util.tcl
add_port_buffers $::env(PORT_BUFFER)
keep_port_buffers

source $::env(FLOW_COMMON)/repair_cts.tcl
source [file join [file dirname [info script]] report_clock.tcl]
