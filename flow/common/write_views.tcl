read_db $::env(ODB_FILE)

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, so the parent routes only above it.
if { $::env(VIEW_KIND) eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# TIMING
# One corner is loaded a session: with several, every view takes the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The driving cell of the clock port would be counted into every arc of the model, so it is left out: the
# constraints drop it under timing_view, and the copy read here keeps no set_driving_cell in any case.
set ::timing_view 1
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    lappend kept $line
  }
}
set view_sdc [file rootname $::env(VIEW_FILE)].sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $view_sdc

# Wires are estimated from placement, or read from the routed layout's extraction where there is one.
source $::env(RC_FILE)
if { $::env(VIEW_STAGE) eq "final" && [file exists $::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
if { $::env(VIEW_STAGE) ne "place" } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)
