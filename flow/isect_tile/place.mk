# PLACEMENT
# Port buffers are small LVT cells, so that the 692 signal ports spend no SLVT cells. Setup repair sizes those on
# late paths, and any that it takes out is put back before the tree.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PORT_MEND_BUFFER = BUFx2_ASAP7_75t_L
# The target density sits a tenth of the free room above the tile's own utilization.
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/repair_place.tcl

# SPARE CELLS
# A 5 x 5 grid of clusters over the core, about 1% of the cell area.
include $(FLOW_COMMON)/spares.mk
export SPARE_PATTERN = grid
export SPARE_GRID = 5
