ARRAY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ARRAY_PROJECT_DIR := $(abspath $(ARRAY_DIR)/../..)

# TILE
# The tile's views come from its own level: the routed ones once they exist, else those from placement.
TILE_VIEW_DIR ?= $(ARRAY_PROJECT_DIR)/build/isect_tile/views
TILE_VIEW_STAGE ?= $(if $(wildcard $(TILE_VIEW_DIR)/isect_tile_final.lef),final,place)
TILE_LEF = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE).lef
TILE_SLOW_LIB = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE)_slow.lib
TILE_FAST_LIB = $(TILE_VIEW_DIR)/isect_tile_$(TILE_VIEW_STAGE)_fast.lib
TILE_GDS ?= $(ARRAY_PROJECT_DIR)/build/isect_tile/isect_tile.gds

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
LEVEL_PLACE_INPUTS = $(ARRAY_DIR)/geometry.tcl $(ARRAY_DIR)/report_place.tcl $(ARRAY_DIR)/post_place.tcl \
	$(ARRAY_PROJECT_DIR)/tools/layout_options.tcl
LEVEL_CTS_INPUTS = $(ARRAY_DIR)/geometry.tcl $(ARRAY_DIR)/clock_tree.tcl $(ARRAY_DIR)/post_cts.tcl \
	$(ARRAY_PROJECT_DIR)/tools/layout_options.tcl \
	$(ARRAY_DIR)/report_clock.tcl
LEVEL_GRT_INPUTS = $(ARRAY_DIR)/report_grt.tcl $(ARRAY_DIR)/report_clock.tcl
LEVEL_ECO_INPUTS = $(ARRAY_PROJECT_DIR)/flow/common/open_rc.tcl $(ARRAY_PROJECT_DIR)/flow/common/extract_def.tcl
LEVEL_FINAL_INPUTS = $(ARRAY_PROJECT_DIR)/flow/common/open_rc.tcl $(ARRAY_PROJECT_DIR)/flow/common/extract_def.tcl $(ARRAY_DIR)/report_final.tcl $(ARRAY_DIR)/report_clock.tcl $(ARRAY_DIR)/final_rc.tcl $(TILE_GDS)

# PICTURE
# The top's grid covers the whole die, so the picture leaves out the supply nets and shows cell density instead.
PICTURE_HIDE = Nets/Power Nets/Ground Blockages/*
PICTURE_SHOW = {Heat Maps/Placement Density}

# POWER SOURCES
# The sign-off configurations take the grid's feed points, which the grid hook writes. Each tile instance counts
# with the power of the tile's own sign-off run, which sign-off reads from the macro's report, so no tile figure is
# copied here. The target belongs to the project's Makefile, which defines STAMP, and not to the flow's.
ifdef STAMP
.PHONY: power_config
power_config:
	@test -f $(REPORTS)/2_feed_points.toml || { echo "No feed points: build the floorplan first"; exit 1; }
	python3 $(ARRAY_DIR)/power_config.py $(REPORTS)/2_feed_points.toml signoff/isect_array.power.toml
	python3 $(ARRAY_DIR)/power_config.py $(REPORTS)/2_feed_points.toml signoff/isect_array_g1333.power.toml 0.750
endif
