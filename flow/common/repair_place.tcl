# The stock flow repairs timing only after the clock tree. Repairing here too, on ideal clocks, hands the tree a
# placement that already meets the period.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_COMMON)/util.tcl

# The detailed placement step does not bar cells of its own, so the barred list is set again for the repair.
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -repair_tns 100

# HOLD
# Both corners are loaded, so hold is judged at the fast one.
repair_timing -hold

# PORT BUFFERS
# A level with PORT_MEND_BUFFER gets back any input buffer that setup repair took out, and keeps every port buffer
# from here on, as sign-off asks for a buffer at each port.
if { [info exists ::env(PORT_MEND_BUFFER)] } {
  mend_port_buffers
  keep_port_buffers
}

# LEGALIZE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_COMMON)/report_place.tcl
