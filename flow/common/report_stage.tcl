source [file join [file dirname [info script]] util.tcl]

set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/${stage}_hold.rpt
report_failing_paths -format tsv -scene slow -file $reports/${stage}_failing.tsv

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set fastest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  set area [expr { $area + [master_area_um2 $master] }]
  if { [$master isSequential] } {
    incr flops
  }
  if { [string match *_SL [$master getName]] } {
    incr fastest
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

set file [open $reports/${stage}_summary.txt w]
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $file "cells $cells"
puts $file "sequential $flops"
puts $file [format "cell_area_um2 %.1f" $area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization_pct %.1f" [expr { 100.0 * $area / $core_area }]]
puts $file [format "slvt_cells_pct %.1f" [expr { 100.0 * $fastest / $cells }]]
close $file
