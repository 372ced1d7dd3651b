ARRAY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ARRAY_PROJECT_DIR := $(abspath $(ARRAY_DIR)/../..)

# TILE
# The tile's views come from its own level. They are written from placement until the tile is routed.
TILE_VIEW_STAGE ?= place
TILE_VIEW_DIR ?= $(ARRAY_PROJECT_DIR)/build/isect_tile/views
TILE_LEF = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE).lef
TILE_SLOW_LIB = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE)_slow.lib
TILE_FAST_LIB = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE)_fast.lib

# SRAMS
# The kit gives each SRAM one typical view, which serves at both corners.
SRAM_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

MACRO_LEF_FILES = $(SRAM_LEFS) $(TILE_LEF)

# STAGE INPUTS
# The project Makefile hashes these besides its own list, so that a change to any of them redoes the stage.
LEVEL_FLOORPLAN_INPUTS = $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(ARRAY_DIR)/level.mk \
	$(foreach script,geometry macro_place tapcell post_pdn,$(ARRAY_DIR)/$(script).tcl)
LEVEL_PLACE_INPUTS = $(ARRAY_DIR)/geometry.tcl $(ARRAY_DIR)/report_place.tcl $(ARRAY_DIR)/post_place.tcl

# PICTURE
# The top's grid covers the whole die, so the picture leaves out the supply nets and shows cell density instead.
PICTURE_HIDE = Nets/Power Nets/Ground Blockages/*
PICTURE_SHOW = {Heat Maps/Placement Density}
