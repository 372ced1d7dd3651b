source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]

proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_shape { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# FROZEN CELLS
# A metal-only change keeps every instance, fill included, with its master, place and orientation. The check runs
# on the edits, before the router can stop on a moved cell, and again on the routed layout.
proc check_cells { block cells_before fill_before stage } {
  set changed {}
  set fill_after 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr fill_after [is_fill $inst]
    if { ![dict exists $cells_before $name] } {
      lappend changed "added $name"
    } elseif { [dict get $cells_before $name] ne [cell_shape $inst] } {
      lappend changed "changed $name: [dict get $cells_before $name] to [cell_shape $inst]"
    }
  }
  if { [llength [$block getInsts]] != [dict size $cells_before] } {
    lappend changed "[expr { [dict size $cells_before] - [llength [$block getInsts]] }] instances fewer"
  }
  if { $fill_after != $fill_before } {
    utl::error FLW 873 "The ECO changed the fill $stage: $fill_before cells before, $fill_after after."
  }
  if { [llength $changed] > 0 } {
    utl::error FLW 872 "The ECO changed [llength $changed] instances $stage, such as [lrange $changed 0 4]."
  }
  puts "ECO cells: all [dict size $cells_before] instances unchanged $stage, $fill_after fill, tap and decap cells"
}

# BEFORE
set cells_before [dict create]
set fill_before 0
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_shape $inst]
  incr fill_before [is_fill $inst]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}
puts "ECO base: [dict size $cells_before] instances, $fill_before of them fill, tap and decap cells,\
  [dict size $pins_before] signal nets"

# EDITS
global_route -start_incremental
source $::env(ECO_EDITS)
check_cells $block $cells_before $fill_before "by the edits"

# The detailed router keeps the wires that it finds, so every net whose pins changed loses its wires first.
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  lappend rerouted $name
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set vanished {}
foreach name [dict keys $pins_before] {
  if { [$block findNet $name] eq "NULL" } {
    lappend vanished $name
  }
}
if { [llength $vanished] > 0 } {
  utl::error FLW 870 "The ECO removed the nets [lrange $vanished 0 9]."
}
puts "ECO nets: [llength $rerouted] nets with changed pins: [lsort $rerouted]"

# LAYERS
# A fix whose upper layers stay frozen keeps its nets below them (ECO_NET_LAYERS, as min-max).
if { [info exists ::env(ECO_NET_LAYERS)] && [llength $rerouted] > 0 } {
  source $::env(LAYOUT_OPTIONS_TCL)
  layout_route_on_layers [get_nets $rerouted] $::env(ECO_NET_LAYERS)
  puts "ECO nets: kept on $::env(ECO_NET_LAYERS)"
}
set channel [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 871 "The ECO left unrouted nets."
}
check_cells $block $cells_before $fill_before "after routing"

# OUTPUTS
# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_final.sdc

# EXTRACTION
set spef $::env(RESULTS_DIR)/6_final.spef
set log $::env(RESULTS_DIR)/6_final.extract.log
file delete -force $spef
if { [catch { exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$spef $::env(EXTRACT_EXE) -no_init \
    -exit $::env(FLOW_COMMON)/extract_def.tcl > $log 2>@1 } result] } {
  utl::error FLW 874 "The extraction of the patched layout failed ($result); see $log."
}
if { ![file exists $spef] || ![regexp {Extraction: \d+ nets} [read [set channel [open $log]]]] } {
  utl::error FLW 875 "The extraction wrote no complete SPEF; see $log."
}
close $channel
puts "ECO extraction: [file tail $spef] from the open extractor"
puts "ECO time: [expr { [clock seconds] - $start }] s from the base database to the SPEF"
