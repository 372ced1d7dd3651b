LEVEL ?= isect_tile
NUM_CORES ?= 4

include tools/tools.mk
include flow/common/asap7.mk

BUILD = build/$(LEVEL)
LEVEL_DIR ?= flow/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
SDC ?= constraints/$(LEVEL).func.sdc
STAMP = flow/common/stamp.sh

# A level with hard macros names their views, and any settings of its own, in its level.mk.
-include $(LEVEL_DIR)/level.mk
# Layout reads a level's flow SDC where it has one, which leaves the scan controls free so that shift paths are
# repaired too. Synthesis and the views keep the function constraints.
FLOW_SDC ?= $(firstword $(wildcard constraints/$(LEVEL).flow.sdc) $(SDC))
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)

.PHONY: synth floorplan place picture views clean FORCE
FORCE:

# SYNTHESIS
# A level's own settings name its macros' views and the hardened blocks that it reads as black boxes.
SYNTH_MACRO_LIBS =
SYNTH_BLACKBOXES =
-include $(LEVEL_DIR)/synth.mk
RTL_FILES = $(call json_list,files)
RTL_INCLUDES = $(call json_list,inc)
SYNTH_DIR = $(BUILD)/synth
SYNTH_SETTINGS = $(SYNTH_VERSION) threads=$(NUM_CORES) libs=$(notdir $(SS_LIB_FILES)) dont_use=$(SYNTH_DONT_USE) \
	inc=$(RTL_INCLUDES) blackboxes=$(SYNTH_BLACKBOXES) tree_latency=$(SYNTH_TREE_LATENCY)

synth: $(SYNTH_DIR)/synth.v

$(BUILD)/stamps/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "No file list: $(DESIGN_JSON) is missing"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "No file list: $(DESIGN_JSON) names no files"; exit 1; }
	@$(STAMP) $@ "$(SYNTH_SETTINGS)" $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/synth.v: $(BUILD)/stamps/synth
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area) " $(SYNTH_DIR)/results.rpt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# LAYOUT
# Each stage runs the flow's own steps and keeps their databases, so a later stage starts from the last one saved.
ORFS_DIR = $(BUILD)/orfs
RESULTS = $(ORFS_DIR)/results/asap7/$(LEVEL)/base
REPORTS = $(ORFS_DIR)/reports/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LEVEL_DIR)/config.mk) WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PNR_DONT_USE)" \
	SDC_FILE=$(abspath $(FLOW_SDC)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/synth.v)
LAYOUT_SETTINGS = $(PNR_VERSION) threads=$(NUM_CORES) dont_use=$(PNR_DONT_USE) overrides=$(MAKEOVERRIDES)
FLOORPLAN_INPUTS = flow/common/orfs.mk flow/common/util.tcl flow/common/scan.tcl $(LEVEL_DIR)/config.mk \
	$(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/scan_swap.tcl $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/pins.tcl
PLACE_INPUTS = flow/common/util.tcl flow/common/scan.tcl flow/common/report_stage.tcl flow/common/report_place.tcl flow/common/repair_place.tcl $(LEVEL_DIR)/place.mk $(LEVEL_DIR)/scan_stitch.tcl

floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/$(LEVEL).place.def

$(BUILD)/stamps/floorplan: $(SYNTH_DIR)/synth.v FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(SYNTH_DIR)/synth.v $(SDC) $(FLOW_SDC) $(FLOORPLAN_INPUTS) $(LEVEL_FLOORPLAN_INPUTS)

$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^(Floorplan|Scan swap):" $(BUILD)/floorplan.log

$(BUILD)/stamps/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS) $(LEVEL_PLACE_INPUTS)

$(RESULTS)/3_place.odb: $(BUILD)/stamps/place
	$(ORFS) do-place > $(BUILD)/place.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/place.log; exit 1; }
	@cat $(REPORTS)/3_place_summary.txt

$(BUILD)/$(LEVEL).place.def: $(RESULTS)/3_place.odb
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_EXE) -exit flow/common/write_def.tcl > $(BUILD)/write_def.log 2>&1

# PICTURE
picture: $(BUILD)/$(LEVEL).png

$(BUILD)/$(LEVEL).png: $(BUILD)/$(LEVEL).place.def flow/common/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(MACRO_LEF_FILES)" PICTURE_HIDE="$(PICTURE_HIDE)" PICTURE_SHOW="$(PICTURE_SHOW)" DEF_FILE=$< IMAGE_FILE=$@ $(VIEW_EXE) -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s $@

# VIEWS
# A hardened level's abstract and its timing view at each corner, each written in a session of its own. Views from
# placement carry no clock tree and no routed wires, and their names say so.
VIEW_STAGE ?= place
VIEW_ODB_place = 3_place.odb
VIEW_ODB_cts = 4_cts.odb
VIEW_ODB_final = 6_final.odb
VIEW_ODB = $(RESULTS)/$(VIEW_ODB_$(VIEW_STAGE))
VIEW_DIR = $(BUILD)/views
VIEW_NAME = $(VIEW_DIR)/$(LEVEL)_$(VIEW_STAGE)
VIEW_RUN = ODB_FILE=$(VIEW_ODB) VIEW_STAGE=$(VIEW_STAGE) SDC_FILE=$(SDC) RC_FILE=$(ASAP7_DIR)/setRC.tcl \
	SPEF_FILE=$(RESULTS)/6_final.spef $(PNR_EXE) -exit flow/common/write_views.tcl

views: $(VIEW_NAME).lef $(VIEW_NAME)_slow.lib $(VIEW_NAME)_typical.lib $(VIEW_NAME)_fast.lib

$(VIEW_NAME).lef: $(VIEW_ODB) flow/common/write_views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lef VIEW_FILE=$@ $(VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(VIEW_NAME)_slow.lib: $(VIEW_ODB) $(SDC) flow/common/write_views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lib VIEW_FILE=$@ LIB_FILES="$(SS_LIB_FILES)" $(VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(VIEW_NAME)_typical.lib: $(VIEW_ODB) $(SDC) flow/common/write_views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lib VIEW_FILE=$@ LIB_FILES="$(TT_LIB_FILES)" $(VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(VIEW_NAME)_fast.lib: $(VIEW_ODB) $(SDC) flow/common/write_views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lib VIEW_FILE=$@ LIB_FILES="$(FF_LIB_FILES)" $(VIEW_RUN) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, and the last line counts them. Placement depends on the thread
# count, so CI pins it.
CI_DIR = build/ci
CI_CORES = 8
CI_STEP = flow/common/ci.sh step $(CI_DIR)
CI_SIGNOFF = flow/common/ci.sh signoff $(CI_DIR)
CI_MAKE = $(MAKE) --no-print-directory

# Levels that CI places, in order. The array reads the views of the tile placed before it.
CI_LEVELS ?= isect_tile isect_array
CI_TARGETS_isect_tile = synth place picture $(if $(filter isect_array,$(CI_LEVELS)),views)
CI_TARGETS_isect_array = synth place picture
CI_FLOORPLAN_ARGS_isect_array = --lef build/isect_tile/views/isect_tile_place.lef

define ci_level
	@$(CI_STEP) place_$(2) $(CI_MAKE) $(CI_TARGETS_$(1)) LEVEL=$(1) NUM_CORES=$(CI_CORES)
	@$(CI_SIGNOFF) so_$(2)_early signoff/$(1).toml --early build/$(1)/$(1).place.def -j $(CI_CORES) --out $(CI_DIR)/so_$(2)_early
	@$(CI_STEP) floorplan_$(2) openroad -python scripts/check_floorplan.py build/$(1)/$(1).place.def $(CI_FLOORPLAN_ARGS_$(1))

endef

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	@$(CI_STEP) model python3 -m pytest -q -p no:cacheprovider model
	@$(CI_STEP) fp_unit $(CI_MAKE) -f tests/unit/fp/fp.mk fp-unit
	@$(CI_SIGNOFF) so_tile_bench signoff/isect_tile.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_DIR)/so_tile_bench
	@$(CI_SIGNOFF) so_array_bench signoff/isect_array.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_DIR)/so_array_bench
	$(foreach level,$(CI_LEVELS),$(call ci_level,$(level),$(patsubst isect_%,%,$(level))))
	@flow/common/ci.sh tally $(CI_DIR)
