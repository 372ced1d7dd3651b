# CLOCK ARRIVALS
# A register's latency is taken midway between its early and late arrival, so the derates add no skew. Clock
# gates and other cells that drive a clock are no sinks of the tree.
proc register_latencies { scene clock } {
  set head "([get_name $clock] ^) r "
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
      lappend latencies [expr { ($early + $late) / 2.0 }]
    }
  }
  return $latencies
}

set stage $::env(REPORT_STAGE)
set file [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
foreach clock [all_clocks] {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    if { [info exists ::shift_scenes] && $scene in $::shift_scenes } {
      continue
    }
    set latencies [register_latencies $scene $clock]
    if { [llength $latencies] == 0 } {
      utl::error FLW 821 "Clock [get_name $clock] reaches no register at $scene."
    }
    set longest [tcl::mathfunc::max {*}$latencies]
    set shortest [tcl::mathfunc::min {*}$latencies]
    set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    puts $file [format "%s %s registers %d insertion_ps %.1f shortest_ps %.1f mean_ps %.1f skew_ps %.1f" \
      [get_name $clock] $scene [llength $latencies] $longest $shortest $mean [expr { $longest - $shortest }]]
  }
}

# HOLD BUFFERS
# Hold repair names its buffers hold*, so they are counted by name against the whole cell area.
set block [ord::get_db_block]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set area [master_area_um2 $master]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
puts $file [format "hold_buffers %d hold_area_um2 %.1f hold_area_pct %.2f" $hold_count $hold_area \
  [expr { 100.0 * $hold_area / $cell_area }]]
close $file
