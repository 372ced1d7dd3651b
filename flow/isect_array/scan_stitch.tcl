source $::env(FLOW_COMMON)/scan.tcl

# The top's scan ports stand on the south edge, so its chains start and end there.
stitch_scan_chains [ord::get_db_block] $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) \
  $::env(RESULTS_DIR)/scan_chains.txt $::env(SCAN_FIRST_PORT) south

# PORT BUFFERS
# Global placement's repair and the stitch leave some ports without their buffer. Added only after the tree, the
# missing buffers (463, most of them on req_data, l1_rsp_data and scan_in) came into the margins at once, and
# legalizing spread cells up to 240 um. They are added here, before legalizing, and kept. test_mode gets its
# repeaters after the tree.
source $::env(FLOW_COMMON)/util.tcl
add_port_buffers $::env(PORT_BUFFER) test_mode
keep_port_buffers

# SPARE CELLS
# Only the control column's cells share out its clusters. The channels hold port buffers and the cells at the
# tiles' edges.
source [file join [file dirname [info script]] geometry.tcl]
source $::env(FLOW_COMMON)/spares.tcl
set ::spare_x_max [dict get [array_geometry] column_x1]
insert_spares [ord::get_db_block]
