# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_place.tcl

# SCAN CHAINS
# A link between two clock gates counts as this many microns of wire more when the chains are ordered.
export SCAN_GATE_CHANGE = 3

# SPARE CELLS
# Clusters beside each unit of the control column, 1% of the cell area in all.
include $(FLOW_COMMON)/spares.mk
export SPARE_PATTERN = units
export SPARE_AREA_PCT = 1.0
export SPARE_UNITS = ray_store u_ray_store*,u_ray_lists* request_intake u_req_intake* \
	leaf_directory u_leaf_dir*,g_leaf_buffer* dispatchers u_dispatcher* hit_return u_hit_return* cfg_regs u_cfg_regs*
export SPARE_NET_LIMIT = 32
# The plan bounds the reach from a logic cell to its nearest cluster at 22 um in the column; the sites aim 3 um under
# it, for the cells that placement moves after the stitch and those that the repair adds.
export SPARE_REACH_UM = 19
# The column's logic is fenced into its region, and the spares join it.
export SPARE_GROUP = control_column
