# A level with ROUTED_EXTRACTION = open replaces the router's final SPEF with the open extractor's reading of the
# final DEF, as sign-off reads it.
if { [env_var_equals ROUTED_EXTRACTION open] } {
  source $::env(FLOW_COMMON)/open_rc.tcl
  read_open_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
}

set ::env(REPORT_STAGE) 6_final
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl

# SCENES
# The worst setup and hold slack of each mode and corner, for CI's gate on the routed layout. The shift mode that
# the ECO repairs is timed here too: naming the modes clears the function constraints, so they are read again, and
# the parasitics after them, to reach the shift scenes.
add_shift_mode $::env(RESULTS_DIR)/6_1_fill.sdc
if { [info exists ::shift_scenes] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
# The array's paths from aresetn to the AXI4-Lite outputs that it gates hang both port delays on one register,
# which this timer takes at its late arrival at one end and its early one at the other. They stand on a line of
# their own, as the mode aresetn_MODE, so that no other path of the scene hides behind them.
set ::gated_ends [get_ports -quiet {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
set ::reset_port [get_ports -quiet aresetn]
proc scene_worst { scene delay } {
  set rest ""
  set gated ""
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100 -endpoint_path_count 4 \
                  -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if { $from eq "aresetn" && $to in [lmap port $::gated_ends { get_full_name $port }] } {
      if { $gated eq "" || $slack < $gated } { set gated $slack }
    } elseif { $rest eq "" || $slack < $rest } {
      set rest $slack
    }
  }
  if { $rest eq "" } {
    utl::error FLW 830 "No $delay path in scene $scene outside aresetn's gated outputs."
  }
  if { $::reset_port ne "" && $gated eq "" } {
    set ends [find_timing_paths -path_delay $delay -scene $scene -from $::reset_port -to $::gated_ends \
      -group_path_count 5 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      utl::error FLW 831 "No $delay path from aresetn to its gated outputs in scene $scene."
    }
    set gated [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
  }
  return [list $rest $gated]
}
set file [open $::env(REPORTS_DIR)/6_final_scenes.txt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set mode [expr { [info exists ::shift_scenes] && $scene in $::shift_scenes ? "shift" : "func" }]
  set corner [regsub {^shift_} $scene {}]
  lassign [scene_worst $scene max] setup gated_setup
  lassign [scene_worst $scene min] hold gated_hold
  puts $file [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $hold]
  if { $::reset_port ne "" } {
    puts $file [format "aresetn_%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $gated_setup $gated_hold]
  }
}
close $file
