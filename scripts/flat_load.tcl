proc check_fail { message } {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {ARRAY_NETLIST TILE_NETLIST ARRAY_SPEF TILE_SPEF SDC_FILE LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check_fail "cannot evaluate: $name is not set"
  }
}
foreach path [concat $::env(ARRAY_NETLIST) $::env(TILE_NETLIST) $::env(ARRAY_SPEF) $::env(TILE_SPEF) \
               $::env(SDC_FILE) $::env(LIB_FILES)] {
  if { ![file readable $path] } {
    check_fail "cannot evaluate: no file $path"
  }
}

# LINK
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design isect_array

set tile_instances [get_cells -filter "ref_name == isect_tile" u_tile_*]
if { [llength $tile_instances] != 16 } {
  check_fail "cannot evaluate: [llength $tile_instances] tile instances in the array's netlist, not 16"
}

# PARASITICS
read_spef $::env(ARRAY_SPEF)
foreach tile $tile_instances {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# CONSTRAINTS
# The constraints propagate the clocks only once the tree is built, as in the flow.
set ::clock_tree_built [expr { [info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1" }]
read_sdc $::env(SDC_FILE)

# ANNOTATION
# A driver without parasitics is fine where nothing reads it (an unread input or SRAM output) or where it is a tie
# cell. On routed layouts another read net without them means that a parasitics file did not fit its netlist.
proc unannotated_read_nets { list_file } {
  report_parasitic_annotation -report_unannotated > $list_file
  set stream [open $list_file]
  set lines [lrange [split [read $stream] "\n"] 1 end]
  close $stream
  set read_nets {}
  foreach line $lines {
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    set tie 0
    set net ""
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set tie [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [get_ports -quiet $name] ne "" } {
      # OpenSTA takes no port in get_nets -of_objects; a top-level port's net bears its name.
      set net [get_nets -quiet $name]
    }
    # OpenSTA gives NULL for an unconnected pin's net.
    if { $net ni {"" NULL} && !$tie && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend read_nets [get_full_name $net]
    }
  }
  set stream [open $list_file a]
  puts $stream "\nRead nets without parasitics:\n[join $read_nets \n]"
  close $stream
  return $read_nets
}
