proc master_area_um2 { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# PORT BUFFERS
# A port that meets logic gets a buffer of its own.
proc buffered { net } {
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc add_port_buffers { cell { skip {} } } {
  set added 0
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0 || [buffered $net]
         || [$net getName] eq "clk" || [$bterm getName] in $skip } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_input -net_name port_input
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] -buffer_name port_output \
        -net_name port_output
    }
    incr added
    regsub {\[.*} [$bterm getName] {} base
    dict incr groups $base
  }
  puts "Port buffers: $added added ([join [lmap {base count} $groups { string cat $base " " $count }] {, }])"
}

# Repair may take a port's own buffer out as it takes out others, so the buffer alone on an input port's net, and
# the one driving an output port, are kept through the repairs that follow.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getName] eq "clk" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 } {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Port buffers: $kept kept"
}

# PORT BUFFER MEND
# Setup repair may take out the buffer of an input port and drive the port's loads from the pin. Each input whose
# net reaches anything but one buffer gets a buffer of PORT_MEND_BUFFER back; an output without one fails here.
proc mend_port_buffers {} {
  set mended 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getName] eq "clk" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] == 0 } {
      continue
    }
    if { [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
      continue
    }
    if { [$bterm getIoType] ne "INPUT" } {
      utl::error FLW 850 "Output port [$bterm getName] has no buffer of its own."
    }
    insert_buffer -buffer_cell $::env(PORT_MEND_BUFFER) -net [get_nets [$net getName]] -buffer_name port_mend \
      -net_name port_mend
    incr mended
  }
  puts "Port buffers: $mended mended"
}

# SLVT CAP
# Repair takes SLVT cells freely, and the specification allows them on at most 28% of the cells. Where a step ends
# over SLVT_CAP_PCT of the cells that carry logic (spares, taps, fillers and decaps aside, as the own check
# counts), the SLVT cells with the most setup slack go back to their LVT twins, one at a time, and each swap stands
# only if that cell keeps SLVT_CAP_KEEP_PS of setup slack, the worst setup slack does not fall, and the cell's hold
# slack does not fall under the hold margin.
proc slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* [$inst getName]] } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL $master] } {
      incr slvt
    }
  }
  return [list $slvt $total]
}

proc cell_setup_slack { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc cell_hold_slack { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc cap_slvt { label } {
  if { ![info exists ::env(SLVT_CAP_PCT)] } {
    return
  }
  set keep $::env(SLVT_CAP_KEEP_PS)
  lassign [slvt_count] slvt total
  set limit [expr { int(floor($::env(SLVT_CAP_PCT) / 100.0 * $total)) }]
  if { $slvt <= $limit } {
    puts [format "SLVT cap, %s: %d of %d cells (%.2f%%), within %s%%" $label $slvt $total \
      [expr { 100.0 * $slvt / $total }] $::env(SLVT_CAP_PCT)]
    return
  }
  set candidates {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if { [regexp {^(clkbuf|port_clock|spare_)} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    # With both corners loaded a name matches one cell of each corner's library, so the twin is kept by name.
    set twin [regsub {_SL$} $master _L]
    if { [llength [get_lib_cells -quiet */$twin]] == 0 || [[[ord::get_db_block] findInst $name] isDoNotTouch] } {
      continue
    }
    lappend candidates [list [cell_setup_slack $cell] $name $master $twin]
  }
  set wns [worst_slack -max]
  set hold_floor [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
  set swapped 0
  set refused 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $slvt <= $limit } {
      break
    }
    lassign $candidate slack name master twin
    if { $slack < $keep } {
      break
    }
    set cell [get_cells $name]
    set hold_before [cell_hold_slack $cell]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set hold_after [cell_hold_slack $cell]
    if { [cell_setup_slack $cell] < $keep || [worst_slack -max] < $wns ||
         ($hold_after < $hold_before && $hold_after < $hold_floor) } {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr refused
      continue
    }
    incr slvt -1
    incr swapped
  }
  puts [format "SLVT cap, %s: %d cells back to LVT, %d refused; %d of %d cells (%.2f%%), cap %s%%, WNS %.1f ps" \
    $label $swapped $refused $slvt $total [expr { 100.0 * $slvt / $total }] $::env(SLVT_CAP_PCT) [worst_slack -max]]
  if { $slvt > $limit } {
    utl::warn FLW 851 "SLVT cells stay over the cap after $label."
  }
}

# SCAN SHIFT
# Hold is repaired in both modes at once: the function constraints stand as one mode and the shift mode's as a
# second, timed at both corners. Parasitics read after this reach the scenes of both modes.
proc add_shift_mode { function_sdc } {
  if { ![info exists ::env(ECO_SHIFT_SDC)] } {
    return
  }
  set ::clock_tree_built 1
  set_mode func
  read_sdc $function_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode shift $::env(ECO_SHIFT_SDC)
  set_mode func
  set ::shift_scenes {shift_slow shift_fast}
  puts "Modes: func and shift, scenes [lmap scene [sta::scenes] { $scene name }]"
}

proc report_scenes { label } {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $name [worst_slack -max -scene $name] \
      [worst_slack -min -scene $name]]
  }
}

# LEGALIZATION
proc report_largest_moves { places } {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $places $name] } {
      continue
    }
    lassign [dict get $places $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0 }]
    if { $distance > 5.0 } {
      lappend moves [list $distance $name [[$inst getMaster] getName] [expr { $x0 / 1000.0 }] [expr { $y0 / 1000.0 }]]
    }
  }
  puts "Legalization: [llength $moves] cells moved over 5 um"
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
    puts [format "Legalization: %.1f um %s (%s) from %.1f %.1f" {*}$move]
  }
}
