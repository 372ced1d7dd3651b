# All three corners are loaded, so that the port budgets refer to the register nearest the mean clock arrival
# at every corner, and the one file serves each of them.
define_corners slow typical fast
read_db $::env(ODB_FILE)
foreach corner {slow typical fast} {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_spef $::env(SPEF_FILE)

# The mode's constraints as on the routed layout: clocks propagated, port delays from the mean arrival of each
# clock's registers, and the driving cell on every input.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set written $::env(RESOLVED_SDC_FILE).written
write_sdc -digits 4 $written

# CLEAN-UP
# The writer names the first corner's library in every set_driving_cell, which would give the slow driver at the
# fast corner too, so the library is dropped and each corner finds its own cell. A derate on a library cell is
# written once for each corner's copy of the library, so repeats are dropped.
set source [open $written]
set lines [split [read $source] "\n"]
close $source
set kept {}
set seen {}
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  if { [string match "set_timing_derate *" $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set resolved [open $::env(RESOLVED_SDC_FILE) w]
puts -nonewline $resolved [join $kept "\n"]
close $resolved
file delete $written
