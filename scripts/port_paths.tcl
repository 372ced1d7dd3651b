# The array's paths from aresetn to the five AXI4-Lite readies and valids that it gates, in function, timed with
# one clock arrival at the reference register for both port delays. Both delays hang on the same register's clock
# pin, so the whole clock path is common to launch and capture. OpenSTA takes one arrival there for a clock created
# on a pin, but for a generated clock it takes the late arrival at one end and the early one at the other, which
# charges the path the derate spread of the whole tree (about 37 ps at SS and at FF). Here clk_axi is created on the
# test mux's output with the divided period; for a path whose two ends hang on one register, only that register's
# arrival counts, and it is the same at both ends.
proc check_fail { message } {
  puts "FAIL  $message"
  exit 1
}

# INPUTS
foreach name {ARRAY_NETLIST ARRAY_SPEF TILE_LIB SDC_FILE LIB_FILES CORNER REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check_fail "cannot evaluate: $name is not set"
  }
}
foreach path [concat $::env(ARRAY_NETLIST) $::env(ARRAY_SPEF) $::env(TILE_LIB) $::env(SDC_FILE) $::env(LIB_FILES)] {
  if { ![file readable $path] } {
    check_fail "cannot evaluate: no file $path"
  }
}
set session "func $::env(CORNER)"

# LINK
foreach lib [concat $::env(LIB_FILES) $::env(TILE_LIB)] {
  read_liberty $lib
}
read_verilog $::env(ARRAY_NETLIST)
link_design isect_array
read_spef $::env(ARRAY_SPEF)

# CONSTRAINTS
set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set clock_line {create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clk_div.u_clock_mux.u_mux/Y]}
set count [regsub -all -- [string map {[ \\[ ] \\] . \\.} $clock_line] $text \
  {create_clock -name clk_axi -period [expr {2 * $core_period}] [get_pins u_clk_div.u_clock_mux.u_mux/Y]} text]
if { $count != 1 } {
  check_fail "cannot evaluate: $count lines of $::env(SDC_FILE) declare clk_axi as expected, not 1"
}
set copy [file rootname $::env(REPORT_FILE)].sdc
set stream [open $copy w]
puts $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $copy

set reset [get_ports aresetn]
set gated [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
if { [llength $gated] != 5 } {
  check_fail "cannot evaluate: [llength $gated] of the five gated outputs found"
}

# SLACK
set failed 0
set figures {}
set stream [open $::env(REPORT_FILE) w]
puts $stream "aresetn to the gated AXI4-Lite outputs, $session, one arrival at the reference register\n"
close $stream
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -from $reset -to $gated -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
  if { [llength $ends] != 5 } {
    check_fail "cannot evaluate: [llength $ends] timed $side paths from aresetn, not 5"
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
  lappend figures [format "%s %.1f ps" $side $worst]
  if { $worst < 0 } {
    set failed 1
  }
  report_checks -from $reset -to $gated -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $::env(REPORT_FILE)
}

puts "[expr { $failed ? {FAIL} : {PASS} }]  port paths $session: [join $figures {, }] (paths in $::env(REPORT_FILE))"
exit $failed
