# ARRIVALS
# Latency is taken midway between a pin's early and late arrival, so the derates add no skew.
proc clock_arrival { scene clock pin } {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# The tile's view gives the shortest and the longest path of its own tree against the slew at its clock pin. Their
# mean stands for the mean arrival at its registers, which flat timing of the routed array put within 2 ps of it;
# the longest path alone put the tiles' registers 15 to 23 ps late.
proc tree_path { text kind slew } {
  if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> \
         template values]
       || ![regexp {index_1\("([^"]*)"\)} [string range $text [string first "lu_table_template($template)" $text] end] \
         -> index] } {
    return ""
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for { set i 1 } { $i < [llength $slews] - 1 && [lindex $slews $i] < $slew } { incr i } {}
  set s0 [lindex $slews [expr { $i - 1 }]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr { $i - 1 }]]
  set d1 [lindex $delays $i]
  return [expr { $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0) }]
}

proc tile_insertion { lib_file slew } {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set shortest [tree_path $text min $slew]
  set longest [tree_path $text max $slew]
  if { $shortest eq "" || $longest eq "" } {
    utl::error FLW 831 "No clock tree delay in $lib_file."
  }
  return [expr { ($shortest + $longest) / 2.0 }]
}

proc spread { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  return [format "count %d insertion_ps %.1f shortest_ps %.1f mean_ps %.1f skew_ps %.1f" [llength $values] $longest \
    $shortest [expr { $total / [llength $values] }] [expr { $longest - $shortest }]]
}

# GROUPS
# The column's registers, its SRAMs and the tiles' registers make up the block. A tile's registers are taken at
# its clock pin plus the delay of its own tree; the divider register stands on an early tap of its own.
set tile_libs [dict create]
foreach scene {slow fast} {
  foreach lib $::env([string toupper $scene]_LIB_FILES) {
    if { [string match *isect_tile* [file tail $lib]] } {
      dict set tile_libs $scene $lib
    }
  }
}
set core [get_clocks clk_core]
set file [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock.txt a]
foreach scene {slow fast} {
  set groups [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if { [get_property $cell ref_name] eq "isect_tile" || [get_full_name $cell] eq "u_clk_div.u_divider" } {
        continue
      }
      if { 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }] } {
        continue
      }
      set arrival [clock_arrival $scene $clock $pin]
      if { $arrival ne "" } {
        dict lappend groups "column_[get_name $clock]" $arrival
      }
    }
  }
  foreach pin [get_pins -hierarchical *u_macro/clk] {
    dict lappend groups sram_pins [clock_arrival $scene $core $pin]
  }
  foreach pin [get_pins u_tile_r*/clk] {
    set arrival [clock_arrival $scene $core $pin]
    dict lappend groups tile_pins $arrival
    set insertion [tile_insertion [dict get $tile_libs $scene] [get_property $pin slew_max]]
    dict lappend groups tile_registers [expr { $arrival + $insertion }]
  }
  dict set groups divider [list [clock_arrival $scene $core [get_pins u_clk_div.u_divider/CLK]]]
  dict set groups block [concat [dict get $groups column_clk_core] [dict get $groups column_clk_axi] \
    [dict get $groups sram_pins] [dict get $groups tile_registers]]
  foreach group {column_clk_core column_clk_axi sram_pins tile_pins tile_registers divider block} {
    puts $file "$scene $group [spread [dict get $groups $group]]"
  }
}
close $file
