source [file join [file dirname [info script]] flat_load.tcl]

# LIMITS
set core_limit 650.0                   ;# core registers and SRAM clock pins
set axi_limit 765.0                    ;# clk_axi registers
set block_skew_limit 120.0
set tile_skew_limit 60.0

# The divider's flop is tapped early on purpose, since it is the source of clk_axi, so it counts for insertion
# delay but stays out of the skew.
set skew_exempt u_clk_div.u_divider/*

# The tree is measured as built, so the derates for variation, which timing covers, are taken off. The skew over
# the block counts the AXI4-Lite registers too, since their tap is taken early to stand within it.
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS
# Every register clock pin, SRAM clock pins included, by its clock and by the tile it stands in.
set worst {}
set earliest {}
set latest {}
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  set part column
  regexp {^(u_tile_r[0-9]+c[0-9]+)/} $name -> part
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if { ![dict exists $worst $clock_name] || $arrival > [lindex [dict get $worst $clock_name] 0] } {
      dict set worst $clock_name [list $arrival $name]
    }
    if { [string match $skew_exempt $name] } {
      continue
    }
    foreach key [list $part all $clock_name] {
      if { ![dict exists $earliest $key] || $arrival < [lindex [dict get $earliest $key] 0] } {
        dict set earliest $key [list $arrival $name]
      }
      if { ![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0] } {
        dict set latest $key [list $arrival $name]
      }
    }
  }
  incr count
}

# ITEMS
set failed 0
proc item { ok text } {
  global failed
  if { !$ok } {
    set failed 1
  }
  puts [format "%s  %s" [expr { $ok ? "PASS" : "FAIL" }] $text]
}

set corner $::env(CORNER)
if { !$::clock_tree_built } {
  item 0 "$corner: the clock tree is not built, so the arrivals below are those of unbuffered clock nets"
} else {
  set read_nets [unannotated_read_nets $::env(ANNOTATION_FILE)]
  item [expr { [llength $read_nets] == 0 }] "$corner: [llength $read_nets] read nets without parasitics"
}
foreach {clock limit} [list clk_core $core_limit clk_axi $axi_limit] {
  if { ![dict exists $worst $clock] } {
    item 0 "$corner: cannot evaluate: no register clock pin on $clock"
    continue
  }
  lassign [dict get $worst $clock] arrival name
  item [expr { $arrival <= $limit }] [format "%s: insertion delay on %s %.1f ps at %s (at most %.0f)" \
    $corner $clock $arrival $name $limit]
}

lassign [dict get $earliest all] low low_name
lassign [dict get $latest all] high high_name
item [expr { $high - $low <= $block_skew_limit }] [format "%s: skew over the block %.1f ps, %s at %.1f to %s at %.1f (at most %.0f)" \
  $corner [expr { $high - $low }] $low_name $low $high_name $high $block_skew_limit]

if { [dict exists $earliest clk_core] } {
  set spread [expr { [lindex [dict get $latest clk_core] 0] - [lindex [dict get $earliest clk_core] 0] }]
  puts [format "note  %s: skew over the core registers and SRAM clock pins alone %.1f ps" $corner $spread]
}

set widest 0.0
set widest_tile none
set tiles 0
foreach part [lsort [dict keys $earliest u_tile_*]] {
  set spread [expr { [lindex [dict get $latest $part] 0] - [lindex [dict get $earliest $part] 0] }]
  if { $spread >= $widest } {
    set widest $spread
    set widest_tile $part
  }
  incr tiles
}
if { $tiles != 16 } {
  item 0 "$corner: cannot evaluate: register clock pins in $tiles tiles, not 16"
}
item [expr { $widest <= $tile_skew_limit }] [format "%s: skew inside a tile %.1f ps in %s, the widest of %d (at most %.0f)" \
  $corner $widest $widest_tile $tiles $tile_skew_limit]

puts "$count register clock pins at $corner"
exit $failed
