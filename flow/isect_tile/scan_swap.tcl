source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set swapped [swap_scan_flops $block scan_en]
puts "Scan swap: $swapped flops"
