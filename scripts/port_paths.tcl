# The array's output paths in function, at one corner, in two sessions (PHASE):
# - reset: the paths from aresetn to the five AXI4-Lite readies and valids that it gates. Both port delays hang on
#   one register of clk_axi, so the whole clock path is common to launch and capture. For the generated clk_axi,
#   OpenSTA takes its source latency (from clk through the trunk and the divider to the test mux) late at the launch
#   and early at the capture, about 54 ps at SS and 34 ps at FF, and the tree after the mux once. Here clk_axi is
#   created on the test mux's output with the divided period, so that the whole clock path is taken once; a path
#   whose two ends hang on one register then sees only that register's arrival.
# - others: every other path into an output port, with the constraints as sign-off reads them, so that the rows
#   of signoff/pending on output setup cover the five paths above and nothing else.
proc check_fail { message } {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {ARRAY_NETLIST ARRAY_SPEF TILE_LIB SDC_FILE LIB_FILES CORNER PHASE REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check_fail "cannot evaluate: $name is not set"
  }
}
foreach path [concat $::env(ARRAY_NETLIST) $::env(ARRAY_SPEF) $::env(TILE_LIB) $::env(SDC_FILE) $::env(LIB_FILES)] {
  if { ![file readable $path] } {
    check_fail "cannot evaluate: no file $path"
  }
}
if { $::env(PHASE) ni {reset others} } {
  check_fail "cannot evaluate: PHASE is $::env(PHASE), not reset or others"
}
# A speed grade's constraints set its core period and read the part's (plan, "Speed grades"): the part's are read
# here with that period.
set sdc_file $::env(SDC_FILE)
set stream [open $sdc_file]
set text [read $stream]
close $stream
set grade ""
if { [regexp {\nset grade_core_period ([0-9.]+)\n} $text -> grade_period] } {
  if { ![regexp {\nsource [^\n]*\m(isect_array\.func\.sdc)\]} $text -> base] } {
    check_fail "cannot evaluate: $sdc_file sets a grade period but reads no isect_array.func.sdc"
  }
  set sdc_file [file join [file dirname $sdc_file] $base]
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set grade ", core period $grade_period ps"
}
set session "func $::env(CORNER)$grade"

# LINK
foreach lib [concat $::env(LIB_FILES) $::env(TILE_LIB)] {
  read_liberty $lib
}
read_verilog $::env(ARRAY_NETLIST)
link_design isect_array
read_spef $::env(ARRAY_SPEF)

# CONSTRAINTS
if { $::env(PHASE) eq "reset" } {
  set clock_line {create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clk_div.u_clock_mux.u_mux/Y]}
  set count [regsub -all -- [string map {[ \\[ ] \\] . \\.} $clock_line] $text \
    {create_clock -name clk_axi -period [expr {2 * $core_period}] [get_pins u_clk_div.u_clock_mux.u_mux/Y]} text]
  if { $count != 1 } {
    check_fail "cannot evaluate: $count lines of $sdc_file declare clk_axi as expected, not 1"
  }
}
set copy [file rootname $::env(REPORT_FILE)].sdc
set stream [open $copy w]
puts $stream $text
close $stream
set ::clock_tree_built 1
if { $grade ne "" } {
  set grade_core_period $grade_period
}
read_sdc $copy

set reset [get_ports aresetn]
set gated [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
if { [llength $gated] != 5 } {
  check_fail "cannot evaluate: [llength $gated] of the five gated outputs found"
}
set gated_names [lmap port $gated { get_full_name $port }]

# SLACK
set failed 0
set figures {}
set stream [open $::env(REPORT_FILE) w]
close $stream
foreach {side delay} {setup max hold min} {
  if { $::env(PHASE) eq "reset" } {
    set ends [find_timing_paths -from $reset -to $gated -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
    if { [llength $ends] != 5 } {
      check_fail "cannot evaluate: [llength $ends] timed $side paths from aresetn, not 5"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    lappend figures [format "%s %.1f ps" $side $worst]
    report_checks -from $reset -to $gated -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 >> $::env(REPORT_FILE)
  } else {
    # Up to four paths an output: one that starts at aresetn leaves room for the output's other paths.
    set worst ""
    set timed 0
    foreach end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 2000 \
                   -endpoint_path_count 4 -unique_paths_to_endpoint] {
      if { [get_full_name [get_property $end startpoint]] eq "aresetn" &&
           [get_full_name [get_property $end endpoint]] in $gated_names } {
        continue
      }
      incr timed
      set slack [get_property $end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_end "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      }
    }
    if { $worst eq "" } {
      check_fail "cannot evaluate: no $side path into an output outside aresetn's five"
    }
    lappend figures [format "%s %.1f ps (%s, %d paths)" $side $worst $worst_end $timed]
  }
  if { $worst < 0 } {
    set failed 1
  }
}

set what [expr { $::env(PHASE) eq "reset" ? "aresetn to its gated outputs, one arrival" : "other output paths" }]
puts "[expr { $failed ? {FAIL} : {PASS} }]  port paths $session, $what: [join $figures {, }] (in $::env(REPORT_FILE))"
exit $failed
