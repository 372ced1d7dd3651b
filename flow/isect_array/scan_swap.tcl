source $::env(FLOW_COMMON)/scan.tcl
source $::env(LAYOUT_OPTIONS_TCL)

# REPAIR
# No limit asks for buffers against crosstalk, so repair adds none from here on. The setting stays in the database.
layout_skip_noise_repair

set block [ord::get_db_block]
set swapped [swap_scan_flops $block scan_en]
puts "Scan swap: $swapped flops"
