# Writes the points of a routed tile's failing setup paths at the slow corner, one endpoint each, for
# scripts/path_makeup.py, and then times the same layout once more with every cell of those paths at SLVT.
proc check_fail { message } {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {NETLIST SPEF SDC_FILE LIB_FILES POINTS_FILE TOP} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check_fail "cannot evaluate: $name is not set"
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) $::env(LIB_FILES)] {
  if { ![file readable $path] } {
    check_fail "cannot evaluate: no file $path"
  }
}
set max_paths [expr { [info exists ::env(MAX_PATHS)] ? $::env(MAX_PATHS) : 5000 }]

# LINK
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# POINTS
# One row per path and one per point: pin, cell, arrival and whether the pin drives its net.
set paths [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0]
if { [llength $paths] == 0 } {
  check_fail "no failing setup path: nothing to break down"
}
set stream [open $::env(POINTS_FILE) w]
set path_cells [dict create]
set number 0
foreach path $paths {
  incr number
  puts $stream [join [list path $number [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if { [get_ports -quiet $name] ne "" } {
      puts $stream [join [list point $number $name port - $arrival [get_property $pin direction]] "\t"]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    dict set path_cells [get_full_name $cell] 1
    puts $stream [join [list point $number $name [get_full_name $cell] $master $arrival \
      [get_property $pin direction]] "\t"]
  }
}
close $stream
puts "paths: [llength $paths] failing endpoints written to $::env(POINTS_FILE)"
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]

# ALL SLVT
# Every cell on those paths that has an SLVT twin of the same footprint takes it, with the wires as extracted.
set swapped 0
set kept 0
foreach name [dict keys $path_cells] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { [string match *_SL $master] } {
    continue
  }
  set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
  if { $twin eq $master || [get_lib_cells -quiet */$twin] eq "" } {
    incr kept
    continue
  }
  replace_cell $cell [get_lib_cells */$twin]
  incr swapped
}
set wns_after [worst_slack -max]
set tns_after [total_negative_slack -max]
set all [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
puts [format "all SLVT: %d cells of the failing paths swapped, %d without a twin; WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps; SLVT %d of %d cells (%.1f%%)" \
  $swapped $kept $wns_before $wns_after $tns_before \
  $tns_after $slvt $all [expr { 100.0 * $slvt / $all }]]
