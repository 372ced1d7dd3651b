source [file join [file dirname [info script]] flat_load.tcl]

set session "$::env(MODE) $::env(CORNER)"
set report_file $::env(REPORT_FILE)

# SLACK
# In function the paths from aresetn to the five AXI4-Lite outputs that it gates hang both port delays on one
# register of the generated clk_axi, which the router's timer takes at its late arrival at one end and its early one
# at the other. They are left out of this verdict, counted, and judged by the check port_paths, which takes the
# clock path once.
set gated_ends {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}
proc reset_gated { path } {
  expr { $::env(MODE) eq "func" && [get_full_name [get_property $path startpoint]] eq "aresetn" &&
         [get_full_name [get_property $path endpoint]] in $::gated_ends }
}
set failed 0
set figures {}
foreach {side delay} {setup max hold min} {
  set total [total_negative_slack -$delay]
  set worst ""
  set left_out 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    if { [reset_gated $path] } {
      incr left_out
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    lappend figures "no $side path outside aresetn's gated outputs"
    set failed 1
    continue
  }
  if { $left_out > 0 } {
    lappend figures [format "%s WNS %.1f ps, TNS %.1f ps with the %d paths from aresetn to its gated outputs, which are left to port_paths" \
      $side $worst $total $left_out]
  } else {
    lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $side $worst $total]
  }
  if { $worst < 0 } {
    set failed 1
  }
}

# PATHS ACROSS TILE EDGES
# A path into a tile passes one of its input pins, and a path out of it one of its outputs. Hops between
# neighbors pass both, and paths between a tile and the control column one.
set into {}
set out_of {}
foreach tile [get_cells -filter "ref_name == isect_tile" u_tile_*] {
  foreach pin [get_pins -of_objects $tile] {
    if { [get_property $pin name] eq "clk" } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}

set stream [open $report_file w]
puts $stream "Flat timing, $session: [join $figures {, }]\n"
close $stream
foreach {side delay} {setup max hold min} {
  foreach {edge pins} [list "into a tile" $into "out of a tile" $out_of] {
    set stream [open $report_file a]
    puts $stream "\n[string toupper "$side $edge"]\n"
    close $stream
    report_checks -path_delay $delay -through $pins -group_path_count 20 -endpoint_path_count 1 \
      -format summary >> $report_file
    report_checks -path_delay $delay -through $pins -group_path_count 2 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 >> $report_file

    # Every tile has timed paths across its edges, so finding none means that the netlists did not link.
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      lappend figures "no $side path $edge"
      set failed 1
      continue
    }
    lappend figures [format "%s %s %.1f ps" $side $edge [get_property [lindex $ends 0] slack]]
  }
}

# ANNOTATION
set read_nets [unannotated_read_nets [file rootname $report_file].annotation]
lappend figures "[llength $read_nets] read nets without parasitics"
if { $::clock_tree_built && [llength $read_nets] > 0 } {
  set failed 1
}

puts "[expr { $failed ? {FAIL} : {PASS} }]  flat timing $session: [join $figures {, }] (paths in $report_file)"
exit $failed
