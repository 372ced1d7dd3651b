export DESIGN_NAME = isect_array
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common/orfs.mk
include $(LEVEL_DIR)/level.mk

# MACROS
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)

# FLOORPLAN
# The die follows from the column's utilization and the tile array, in the floorplan hook.
export TOP_UTILIZATION = 62
# Release 1.1 sizes the column from its standard-cell area after placement in release 1.0 (port buffers, repair
# and scan flops, no crosstalk buffers), as the floorplan check measured it on the eight-thread placement of commit
# 2e1dde3. The growth share below sized the outline at RTL freeze and serves only where no area is given.
export COLUMN_PLACED_AREA = 7932.1
export COLUMN_GROWTH_PCT = 8
export CHANNEL_MAX = 8
export CORE_MARGIN = 1.08
export SRAM_HALO = 2
# The strips beside the leaf buffers hold the ray store's read registers (west) and the dispatcher's last stage
# (east). Their least width only binds when the column's cells would fit a narrower column than the SRAMs allow.
export COLUMN_STRIP_MIN = 4.32
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
# Every macro is placed by the hook. The macro placer then has nothing to move, and with no halo of its own
# it adds no blockages round the macros.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0

# Rows keep SRAM_HALO clear round the SRAMs and MACRO_ROWS_HALO round the tiles, which leaves the channels rows.
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# POWER GRID AND PINS
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/post_pdn.tcl
export BUMP_PITCH = 50
export PAD_WIDTH = 16

# SCAN
# The top's own chains take the last ports, after the sixteen tiles' chains.
export TILE_SCAN_CHAINS = 16
export SCAN_CHAINS = 32
export SCAN_CHAIN_LIMIT = 500
export SCAN_FIRST_PORT = 256
export SCAN_EXCLUDE = *u_clk_div*u_divider*

include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/route.mk
