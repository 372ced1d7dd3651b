LEVEL ?= isect_tile
NUM_CORES ?= 4

include tools/tools.mk
include flow/common/asap7.mk

BUILD = build/$(LEVEL)
LEVEL_DIR ?= flow/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
SDC ?= constraints/$(LEVEL).func.sdc
# Synthesis and layout time function by TARGET_SDC, the part's constraints unless a trial names a speed grade's on
# the command line (runs/grade_1333.rst). The flow's constraints read it by name, and the views keep the part's.
# It is set here and not taken from the environment, since a make of one level exports it to the makes of others.
TARGET_SDC = $(SDC)
export TARGET_SDC
# A trial may have one level's synthesis aim at other constraints than its layout, with SYNTH_TARGET_SDC_<level> on
# the command line, which the other level's makes do not read.
SYNTH_TARGET_SDC = $(or $(SYNTH_TARGET_SDC_$(LEVEL)),$(TARGET_SDC))
STAMP = flow/common/stamp.sh

# A level with hard macros names their views, and any settings of its own, in its level.mk.
-include $(LEVEL_DIR)/level.mk
# Layout reads a level's flow SDC where it has one, which leaves the scan controls free so that shift paths are
# repaired too. Synthesis keeps the target's function constraints.
FLOW_SDC ?= $(firstword $(wildcard constraints/$(LEVEL).flow.sdc) $(TARGET_SDC))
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
	inc=$(RTL_INCLUDES) blackboxes=$(SYNTH_BLACKBOXES) tree_latency=$(SYNTH_TREE_LATENCY) aim=$(SYNTH_AIM)

synth: $(SYNTH_DIR)/synth.v

$(BUILD)/stamps/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "No file list: $(DESIGN_JSON) is missing"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "No file list: $(DESIGN_JSON) names no files"; exit 1; }
	@$(STAMP) $@ "$(SYNTH_SETTINGS)" $(RTL_FILES) $(SDC) $(SYNTH_TARGET_SDC) $(SYNTH_SCRIPT) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/synth.v: $(BUILD)/stamps/synth
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(SYNTH_TARGET_SDC) \
	SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	$(if $(SYNTH_AIM),SYNTH_AIM=$(SYNTH_AIM)) \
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
# Which views are written changes no layout, so VIEW_STAGE is left out of the stamps.
LAYOUT_SETTINGS = $(PNR_VERSION) threads=$(NUM_CORES) dont_use=$(PNR_DONT_USE) \
	overrides=$(filter-out VIEW_STAGE=%,$(MAKEOVERRIDES))
# Every stage runs with all of the level's settings exported, and the floorplan's timing repair reads the setup
# margin of the late settings, so these are among the first stage's inputs.
FLOORPLAN_INPUTS = $(LATE_SETTINGS) flow/common/orfs.mk flow/common/util.tcl flow/common/scan.tcl $(LEVEL_DIR)/config.mk \
	$(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/scan_swap.tcl $(LEVEL_DIR)/pdn.tcl $(LEVEL_DIR)/pins.tcl
PLACE_INPUTS = flow/common/util.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/spares.mk flow/common/report_stage.tcl flow/common/report_place.tcl flow/common/repair_place.tcl $(LEVEL_DIR)/place.mk $(LEVEL_DIR)/scan_stitch.tcl

floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/$(LEVEL).place.def

$(BUILD)/stamps/floorplan: $(SYNTH_DIR)/synth.v FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(SYNTH_DIR)/synth.v $(SDC) $(TARGET_SDC) $(FLOW_SDC) $(FLOORPLAN_INPUTS) $(LEVEL_FLOORPLAN_INPUTS)

$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(TARGET_SDC) $(RESULTS)/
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

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database that the stage before saved, and hashes it with its own settings and hooks.
STAGE_REPORTS = flow/common/util.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
LATE_SETTINGS = $(wildcard $(LEVEL_DIR)/route.mk)
CTS_INPUTS = $(LATE_SETTINGS) flow/common/clock_wires.tcl flow/common/repair_cts.tcl $(STAGE_REPORTS) $(LEVEL_CTS_INPUTS)
GRT_INPUTS = $(LATE_SETTINGS) flow/common/report_grt.tcl $(STAGE_REPORTS) $(LEVEL_GRT_INPUTS)
ROUTE_INPUTS = $(LATE_SETTINGS) $(LEVEL_ROUTE_INPUTS)
# Both levels read their routed wires from the open extractor in the ECO and the final report. The array lists
# these scripts in its level.mk among its own inputs.
LEVEL_ECO_INPUTS ?= flow/common/open_rc.tcl flow/common/extract_def.tcl
LEVEL_FINAL_INPUTS ?= flow/common/open_rc.tcl flow/common/extract_def.tcl
ECO_INPUTS = $(LATE_SETTINGS) flow/common/eco.tcl $(STAGE_REPORTS) $(wildcard constraints/$(LEVEL).shift.sdc constraints/$(LEVEL).flow_shift.sdc) $(LEVEL_ECO_INPUTS)
FINAL_INPUTS = $(LATE_SETTINGS) flow/common/report_final.tcl $(STAGE_REPORTS) $(LEVEL_FINAL_INPUTS)

.PHONY: cts grt route eco final
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(BUILD)/$(LEVEL).final.def $(BUILD)/$(LEVEL).gds

$(BUILD)/stamps/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/3_place.odb $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(BUILD)/stamps/cts
	$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/cts.log; exit 1; }
	@cat $(REPORTS)/4_cts_summary.txt $(REPORTS)/4_cts_clock.txt

$(BUILD)/stamps/grt: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/4_cts.odb $(GRT_INPUTS)

$(RESULTS)/5_1_grt.odb: $(BUILD)/stamps/grt
	$(ORFS) do-grt > $(BUILD)/grt.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/grt.log; exit 1; }
	@cat $(REPORTS)/5_1_grt_summary.txt $(REPORTS)/5_1_grt_clock.txt

# Detailed routing starts from the global routes, so the flow's route target, which routes globally again, is not used.
$(BUILD)/stamps/route: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/5_1_grt.odb $(ROUTE_INPUTS)

$(RESULTS)/5_3_fillcell.odb: $(BUILD)/stamps/route
	$(ORFS) do-5_2_route do-5_3_fillcell > $(BUILD)/route.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/route.log; exit 1; }
	@grep -h "Number of violations" $(BUILD)/route.log | tail -n 1

# The ECO repairs timing on the extracted wires, routes what it changed and writes the database that the flow's
# final stage reads.
$(BUILD)/stamps/eco: $(RESULTS)/5_3_fillcell.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/5_3_fillcell.odb $(ECO_INPUTS)

# A session of the router that ends with no error line (tools/README.rst) runs once more from the same database.
# Each retry is reported with the session's exit status and its first log is kept; a second such end fails.
# The flow's own make reports the status on its last line, which is not a tool's error line.
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1
ECO_ERRORS = grep -E "^\[ERROR|^Error" $(BUILD)/eco.log
ECO_STATUS = $$(sed -n 's/.*\] Error \([0-9]*\)$$/\1/p' $(1) | tail -n 1)
$(RESULTS)/5_route.odb: $(BUILD)/stamps/eco
	@echo "ECO: session 1"; if ! $(ECO_RUN); then \
	  if $(ECO_ERRORS); then exit 1; fi; \
	  mv $(BUILD)/eco.log $(BUILD)/eco.first.log; \
	  echo "ECO: session 1 ended with no error line, exit status $(call ECO_STATUS,$(BUILD)/eco.first.log)" \
	    "(log in $(BUILD)/eco.first.log); session 2 starts from the same database"; \
	  if ! $(ECO_RUN); then \
	    if $(ECO_ERRORS); then exit 1; fi; \
	    echo "ECO: session 2 ended with no error line too, exit status $(call ECO_STATUS,$(BUILD)/eco.log); stopped"; \
	    exit 1; \
	  fi; \
	fi
	@grep -hE "^ECO" $(BUILD)/eco.log
	@cat $(REPORTS)/5_4_eco_summary.txt $(REPORTS)/5_4_eco_clock.txt

$(BUILD)/stamps/final: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" $(RESULTS)/5_route.odb $(FINAL_INPUTS)

$(RESULTS)/6_final.odb: $(BUILD)/stamps/final
	$(ORFS) do-finish > $(BUILD)/final.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/final.log; exit 1; }
	$(ORFS) do-gds > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@cat $(REPORTS)/6_final_summary.txt $(REPORTS)/6_final_clock.txt

$(BUILD)/$(LEVEL).final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(BUILD)/$(LEVEL).gds: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.gds $@

# ROUTE GATE
# The markers of the level's last detailed route, the ECO's where it routed, and the final report's setup and hold
# slack in each mode and corner. A marker or a negative slack passes only where signoff/pending lists it under the
# name of CI's route step, as in route_tile:hold/shift/fast or route_array:drc/Short/M2. A missing or unread report
# fails. The name is not given on make's command line, which would change every stage's stamp.
ROUTE_STEP = route_$(patsubst isect_%,%,$(LEVEL))

.PHONY: route-check
route-check: final
	@python3 flow/common/check_route.py --step $(ROUTE_STEP) --reports $(REPORTS) --results $(RESULTS)

# PICTURE
# The placed layout by default; PICTURE_STAGE=final draws the routed one.
PICTURE_STAGE ?= place
# Spare cells are highlighted.
PICTURE_HIGHLIGHT ?= spare_*
PICTURE_FILE = $(BUILD)/$(LEVEL)$(if $(filter final,$(PICTURE_STAGE)),_final).png
picture: $(PICTURE_FILE)

$(PICTURE_FILE): $(BUILD)/$(LEVEL).$(PICTURE_STAGE).def flow/common/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(MACRO_LEF_FILES)" PICTURE_HIDE="$(PICTURE_HIDE)" PICTURE_SHOW="$(PICTURE_SHOW)" PICTURE_HIGHLIGHT="$(PICTURE_HIGHLIGHT)" DEF_FILE=$< IMAGE_FILE=$@ $(VIEW_EXE) -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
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

# Levels in order: placement, the early sign-off runs of the part and the speed grade and the floorplan check,
# routing to GDS and equivalence. The array reads the routed tile's views.
GRADE = g1333
CI_LEVELS ?= isect_tile isect_array
CI_VIEWS_isect_tile = $(if $(filter isect_array,$(CI_LEVELS)),views VIEW_STAGE=final)
CI_FLOORPLAN_ARGS_isect_array = --lef build/isect_tile/views/isect_tile_final.lef

# The benches, their mutants and coverage need no layout, so they run beside the flow from the start.
CI_BENCH_CHECKS = lock,design,bench,coverage,mutants
CI_BENCH_CORES = 4
ci_bench = $(CI_SIGNOFF) bench_$(patsubst isect_%,%,$(1)) signoff/$(1).toml --only $(CI_BENCH_CHECKS) \
	-j $(CI_BENCH_CORES) --out $(CI_DIR)/bench_$(patsubst isect_%,%,$(1))

# The grade's whole run of the tile goes on beside the part's. Two whole runs of the array side by side overran the
# machine's 47 GB, so the array's grade run waits for its part's and goes on beside the own checks; it reads the
# tile's grade power.
ci_grade_run = $(if $(filter isect_array,$(1)),flow/common/ci.sh await $(CI_DIR) so_tile_$(GRADE); \
	flow/common/ci.sh await $(CI_DIR) so_$(2);) \
	$(CI_SIGNOFF) so_$(2)_$(GRADE) signoff/$(1)_$(GRADE).toml $(SIGNOFF_GRADE_ARGS) -j $(SIGNOFF_CORES) \
	--out build/$(1)/signoff_$(GRADE)

define ci_level
	@$(CI_STEP) place_$(2) $(CI_MAKE) synth place picture LEVEL=$(1) NUM_CORES=$(CI_CORES)
	@$(CI_SIGNOFF) so_$(2)_early signoff/$(1).toml --early build/$(1)/$(1).place.def -j $(CI_CORES) --out $(CI_DIR)/so_$(2)_early
	@$(CI_SIGNOFF) so_$(2)_$(GRADE)_early signoff/$(1)_$(GRADE).toml --early build/$(1)/$(1).place.def -j $(CI_CORES) \
		--out $(CI_DIR)/so_$(2)_$(GRADE)_early
	@$(CI_STEP) floorplan_$(2) openroad -python scripts/check_floorplan.py build/$(1)/$(1).place.def $(CI_FLOORPLAN_ARGS_$(1))
	@$(CI_STEP) spare_fault_$(2) $(CI_MAKE) spare-fault LEVEL=$(1)
	@$(CI_STEP) route_$(2) $(CI_MAKE) final $(CI_VIEWS_$(1)) route-check LEVEL=$(1) NUM_CORES=$(CI_CORES)
	@$(CI_STEP) equiv_$(2) $(CI_MAKE) equiv LEVEL=$(1)
	$(if $(SIGNOFF_WHOLE),@$(CI_STEP) views_$(2) $(CI_MAKE) handoff-views LEVEL=$(1))
	$(if $(SIGNOFF_WHOLE),@($(call ci_grade_run,$(1),$(2))) &)
	$(if $(SIGNOFF_WHOLE),@$(CI_SIGNOFF) so_$(2) signoff/$(1).toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out build/$(1)/signoff)

endef

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	$(if $(SIGNOFF_WHOLE),,@$(call ci_bench,isect_array) &)
	$(if $(SIGNOFF_WHOLE),,@$(call ci_bench,isect_tile) &)
	@$(CI_STEP) model python3 -m pytest -q -p no:cacheprovider model
	@$(CI_STEP) power_breakdown_test $(CI_MAKE) power-breakdown-test
	@$(CI_STEP) grade_paths_test $(CI_MAKE) grade-paths-test
	@$(CI_STEP) fp_unit $(CI_MAKE) -f tests/unit/fp/fp.mk fp-unit
	@$(CI_STEP) directory_cases $(CI_MAKE) -f tests/directory/directory.mk directory-cases
	$(foreach level,$(CI_LEVELS),$(call ci_level,$(level),$(patsubst isect_%,%,$(level))))
	$(if $(SIGNOFF_WHOLE),@$(CI_STEP) checks $(CI_MAKE) checks)
	$(if $(SIGNOFF_WHOLE),@$(CI_STEP) flat_timing_$(GRADE) $(CI_MAKE) check-flat_timing CHECK_GRADE=_$(GRADE))
	$(if $(SIGNOFF_WHOLE),@$(CI_STEP) port_paths_$(GRADE) $(CI_MAKE) check-port_paths CHECK_GRADE=_$(GRADE))
	$(if $(SIGNOFF_WHOLE),@$(CI_STEP) handoff $(CI_MAKE) handoff)
	$(if $(SIGNOFF_WHOLE),$(if $(filter isect_array,$(CI_LEVELS)),@flow/common/ci.sh await $(CI_DIR) so_array_$(GRADE)))
	$(if $(SIGNOFF_WHOLE),,@flow/common/ci.sh await $(CI_DIR) bench_tile)
	$(if $(SIGNOFF_WHOLE),,@flow/common/ci.sh await $(CI_DIR) bench_array)
	@flow/common/ci.sh tally $(CI_DIR)

# POWER BREAKDOWN
# Sign-off's power of a level by group and by unit (runs/power_breakdown.rst), read from the level's whole sign-off
# run and its final DEF. The script fails unless its groups add up to sign-off's figure.
POWER_RUN ?= $(BUILD)/signoff
POWER_BREAKDOWN_DIR = $(BUILD)/power_breakdown

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) $(BUILD)/$(LEVEL).final.def --config signoff/$(LEVEL).toml \
		--out $(POWER_BREAKDOWN_DIR)

# The script on a small run folder, and on six bad inputs that must each fail.
power-breakdown-test:
	python3 -m pytest -q -p no:cacheprovider tests/power

# GRADE PATHS
# The failing endpoints of a sign-off run at the 1.333 GHz grade by kind and unit (runs/grade_1333.rst), and the
# script's tests on a small table and four bad inputs that must each fail.
GRADE_RUN ?= $(BUILD)/signoff_$(GRADE)

.PHONY: grade-paths grade-paths-test
grade-paths:
	python3 scripts/grade_paths.py $(GRADE_RUN)

grade-paths-test:
	python3 -m pytest -q -p no:cacheprovider tests/grade

# SPARE FAULT
# The floorplan check must fail on the placed layout with spare clusters taken out, on its distance bound as well
# as its count. The cluster taken out is the one nearest the logic cell that stands farthest from any cluster, which
# the check names; where another cluster still reaches that cell within the bound, that one goes too, up to three.
SPARE_FAULT_DIR = $(BUILD)/spare_fault
SPARE_FAULT_CHECK = openroad -python scripts/check_floorplan.py $(1) $(CI_FLOORPLAN_ARGS_$(LEVEL))
spare_fault_nearest = sed -n 's/^\(PASS\|FAIL\)  spare clusters .* from the centre of c\([0-9]*\) .*/\2/p' $(1)

.PHONY: spare-fault
spare-fault:
	@mkdir -p $(SPARE_FAULT_DIR)
	@$(call SPARE_FAULT_CHECK,$(BUILD)/$(LEVEL).place.def) > $(SPARE_FAULT_DIR)/intact.log 2>&1; \
	grep -q "^PASS  spare clusters" $(SPARE_FAULT_DIR)/intact.log || \
		{ echo "FAIL  spare fault $(LEVEL): the spare item did not pass on the intact placement"; exit 1; }; \
	placement=$(BUILD)/$(LEVEL).place.def; log=$(SPARE_FAULT_DIR)/intact.log; dropped=""; \
	for round in 1 2 3; do \
		cluster=$$($(call spare_fault_nearest,$$log)); \
		test -n "$$cluster" || { echo "FAIL  spare fault $(LEVEL): no nearest cluster named in $$log"; exit 1; }; \
		python3 scripts/corrupt.py drop-cluster $$placement $(SPARE_FAULT_DIR)/dropped_$$round.def --cluster $$cluster \
			|| exit 1; \
		dropped="$$dropped c$$cluster"; placement=$(SPARE_FAULT_DIR)/dropped_$$round.def; \
		log=$(SPARE_FAULT_DIR)/dropped_$$round.log; \
		if $(call SPARE_FAULT_CHECK,$$placement) > $$log 2>&1; then \
			echo "FAIL  spare fault $(LEVEL): the check passed without$$dropped"; exit 1; fi; \
		if line=$$(grep -m 1 "^FAIL  spare clusters.* from the nearest cluster, over " $$log); then \
			echo "PASS  spare fault $(LEVEL): without$$dropped the check fails: $$(echo "$$line" | cut -c 36-160)"; \
			exit 0; fi; \
	done; \
	echo "FAIL  spare fault $(LEVEL): without$$dropped the check failed, but not on the distance bound"; exit 1

# SIGN-OFF
# Every level from a clean checkout to GDS, a whole sign-off run of each under the release bars, which takes in its
# bench and mutants and compares the figures with runs/signoff.csv, the project's own checks and the hand-off views.
# Each run compares the committed views with those built from its layout, so the level's views are built first.
# A release run writes no record: after a change that moves the figures, record them first in a run of their own
# (make record), and commit the file.
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_CORES = 12
# The 1.333 GHz grade runs on the same layouts. Its run is not a release run while signoff/pending lists the items
# that it misses (runs/grade_1333.rst), since a release run allows nothing open.
SIGNOFF_GRADE_ARGS ?=

.PHONY: signoff record
signoff:
	$(MAKE) --no-print-directory ci SIGNOFF_WHOLE=1

# The tile's grade is recorded beside its part and the array's after its part, each grade in a log of its own.
record:
	@for level in isect_tile isect_array; do \
	  $(MAKE) --no-print-directory handoff-views LEVEL=$$level || exit 1; \
	  grade_run="signoff run signoff/$${level}_$(GRADE).toml --record -j $(SIGNOFF_CORES) --out build/$$level/signoff_$(GRADE)"; \
	  if [ $$level = isect_tile ]; then $$grade_run > build/$$level/record_$(GRADE).log 2>&1 & grade=$$!; fi; \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES) --out build/$$level/signoff; part=$$?; \
	  if [ $$level = isect_tile ]; then wait $$grade; else $$grade_run > build/$$level/record_$(GRADE).log 2>&1; fi; \
	  status=$$?; tail -n 1 build/$$level/record_$(GRADE).log; \
	  test $$part -eq 0 && test $$status -eq 0 || exit 1; \
	done
	@for name in isect_tile isect_array isect_tile_$(GRADE) isect_array_$(GRADE); do \
	  grep -q "^$$name," runs/signoff.csv || { echo "FAIL  record: runs/signoff.csv has no row of $$name"; exit 1; }; \
	done

# CHECKS
# The project's own checks beside sign-off, run on the routed databases of both levels. While a level is not
# routed, CHECK_STAGE=place, or CHECK_STAGE_isect_tile and CHECK_STAGE_isect_array one by one, run them on placed
# databases: wires are then estimated, and clocks ideal unless both levels are routed, so those figures are
# estimates. `make checks` runs every check and counts the misses as CI does.
CHECK_STAGE ?= final
CHECK_LEVELS = isect_tile isect_array
check_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
CHECK_TILE_STAGE = $(call check_stage,isect_tile)
CHECK_ARRAY_STAGE = $(call check_stage,isect_array)
CHECK_SETTINGS = CHECK_STAGE=$(CHECK_STAGE) CHECK_STAGE_isect_tile=$(CHECK_TILE_STAGE) \
	CHECK_STAGE_isect_array=$(CHECK_ARRAY_STAGE)
CHECK_MIXED = tile_$(CHECK_TILE_STAGE)_array_$(CHECK_ARRAY_STAGE)
CHECK_DIR = build/checks/$(if $(filter $(CHECK_TILE_STAGE),$(CHECK_ARRAY_STAGE)),$(CHECK_TILE_STAGE),$(CHECK_MIXED))
CHECK_ODB_place = 3_place.odb
CHECK_ODB_final = 6_final.odb
# CHECK_RESULTS_<level> and CHECK_DEF_<level> point a check at a layout built elsewhere, such as a trial run.
check_results = $(or $(CHECK_RESULTS_$(1)),build/$(1)/orfs/results/asap7/$(1)/base)
check_odb = $(call check_results,$(1))/$(CHECK_ODB_$(call check_stage,$(1)))
check_def = $(or $(CHECK_DEF_$(1)),build/$(1)/$(1).$(call check_stage,$(1)).def)
check_record = $(call check_results,$(1))/scan_chains.txt
check_placed = $(filter place,$(call check_stage,$(1)))
# A placed database has no extraction, so its netlist step also writes estimated parasitics.
check_spef = $(if $(call check_placed,$(1)),$(CHECK_DIR)/$(1).spef,$(call check_results,$(1))/6_final.spef)
# The array's DEF is read with the tile's abstract that it was placed with, the routed tile's where there is one.
CHECK_TILE_LEF ?= $(firstword $(wildcard build/isect_tile/views/isect_tile_final.lef) build/isect_tile/views/isect_tile_place.lef)
CHECK_CELL_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LIBS = $(foreach name,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ASAP7_LIB_DIR)/$(name).lib)
CHECK_LIBS_slow = $(SS_LIB_FILES) $(CHECK_SRAM_LIBS)
CHECK_LIBS_fast = $(FF_LIB_FILES) $(CHECK_SRAM_LIBS)
CHECK_MODELS = $(CHECK_DIR)/models/asap7_cells.v sim/asap7_cells.sv
CHECK_SRAM_MODELS = sim/fakeram_256x128.sv sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv
CHECK_SECONDS = 1800
CHECK_RUN = timeout $(CHECK_SECONDS) nice
CHECK_NAMES = flat_timing port_paths clock_tree tile_wires cells scan_shift reset_outputs

.PHONY: checks check-inputs $(foreach name,$(CHECK_NAMES),check-$(name)) check-faults

checks:
	rm -f $(CHECK_DIR)/steps.txt
	@flow/common/ci.sh step $(CHECK_DIR) check_inputs $(MAKE) --no-print-directory check-inputs $(CHECK_SETTINGS)
	@$(foreach name,$(CHECK_NAMES),flow/common/ci.sh step $(CHECK_DIR) $(name) \
		$(MAKE) --no-print-directory check-$(name) $(CHECK_SETTINGS);)
	@flow/common/ci.sh tally $(CHECK_DIR)

# INPUTS
# Each level's netlist is written from its database, so that netlist, parasitics and DEF name the same nets. A
# missing database fails here by name rather than starting the flow.
define check_netlist
	@test -f $(call check_odb,$(1)) || { echo "FAIL  inputs: no database $(call check_odb,$(1))"; exit 1; }
	@if [ ! -f $(CHECK_DIR)/$(1).v ] || [ $(call check_odb,$(1)) -nt $(CHECK_DIR)/$(1).v ]; then \
	  ODB_FILE=$(call check_odb,$(1)) LIB_FILES="$(SS_LIB_FILES)" NETLIST_FILE=$(CHECK_DIR)/$(1).v \
	  SPEF_FILE=$(if $(call check_placed,$(1)),$(CHECK_DIR)/$(1).spef) RC_FILE=$(ASAP7_DIR)/setRC.tcl \
	  $(CHECK_RUN) $(PNR_EXE) -exit scripts/write_netlist.tcl > $(CHECK_DIR)/$(1).netlist.log 2>&1 || \
	  { tail -5 $(CHECK_DIR)/$(1).netlist.log; rm -f $(CHECK_DIR)/$(1).v; exit 1; }; \
	fi
	@echo "$(1): $(call check_stage,$(1)) netlist $(CHECK_DIR)/$(1).v, parasitics $(call check_spef,$(1))"

endef

check-inputs:
	@mkdir -p $(CHECK_DIR)/models
	$(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	@python3 scripts/cell_models.py --kit $(ASAP7_DIR)/verilog/stdcell --own sim/asap7_cells.sv \
		--out $(CHECK_DIR)/models/asap7_cells.v

# FLAT TIMING AND CLOCK TREE
# The array's netlist with the tile's linked under each instance and its parasitics read at each, one mode and
# one corner a session. CHECK_GRADE=_g1333 times them at the 1.333 GHz speed grade's constraints.
CHECK_GRADE ?=
check_flat = ARRAY_NETLIST=$(CHECK_DIR)/isect_array.v TILE_NETLIST=$(CHECK_DIR)/isect_tile.v \
	ARRAY_SPEF=$(call check_spef,isect_array) TILE_SPEF=$(or $(CHECK_TILE_SPEF),$(call check_spef,isect_tile)) \
	CLOCK_TREE=$(if $(call check_placed,isect_tile)$(call check_placed,isect_array),0,1) \
	SDC_FILE=constraints/isect_array.$(1)$(CHECK_GRADE).sdc LIB_FILES="$(CHECK_LIBS_$(2))" MODE=$(1) CORNER=$(2)

# The shift mode is timed flat in OpenSTA, the timer that sign-off runs: the router's timer gave a path from an
# input to an output, whose two port delays hang on one register, no credit for the clock path that both share
# (0.0 ps where OpenSTA removed 41 ps at FF), and read aresetn to axi_wready in shift at +4.6 ps where sign-off read
# +45.7 ps. Function stays in the router's timer, which reads such paths lower, not higher: OpenSTA took 11 to 25
# minutes a session there against the check's 30 (Tools, section "Flat timing").
FLAT_TIMER_func ?= $(PNR_EXE)
FLAT_TIMER_shift ?= sta
check-flat_timing:
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call check_flat,$(mode),$(corner)) REPORT_FILE=$(CHECK_DIR)/flat_$(mode)$(CHECK_GRADE)_$(corner).rpt \
	  $(CHECK_RUN) $(FLAT_TIMER_$(mode)) -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	  > $(CHECK_DIR)/flat_$(mode)$(CHECK_GRADE)_$(corner).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " $(CHECK_DIR)/flat_$(mode)$(CHECK_GRADE)_$(corner).log || \
	  { echo "FAIL  flat timing $(mode)$(CHECK_GRADE) $(corner): no result in" \
	    "$(CHECK_DIR)/flat_$(mode)$(CHECK_GRADE)_$(corner).log"; status=1; };)) \
	exit $$status

# PORT PATHS
# aresetn gates five AXI4-Lite readies and valids, from port to port. Sign-off's timer takes the generated clk_axi's
# source latency late at the launch and early at the capture of these paths, though both port delays hang on one
# register, and reads them 34 to 54 ps low (signoff/pending). This check times them in OpenSTA with the whole clock
# path taken once, on the array's own netlist and routed parasitics, and every other path into an output with the
# constraints as sign-off reads them, so that the pending rows cover the five paths alone.
CHECK_TILE_LIB_slow = build/isect_tile/views/isect_tile_final_slow.lib
CHECK_TILE_LIB_fast = build/isect_tile/views/isect_tile_final_fast.lib
check-port_paths:
	@status=0; \
	$(foreach corner,slow fast,$(foreach phase,reset others,\
	  ARRAY_NETLIST=$(CHECK_DIR)/isect_array.v ARRAY_SPEF=$(or $(CHECK_ARRAY_SPEF),$(call check_spef,isect_array)) \
	  TILE_LIB=$(CHECK_TILE_LIB_$(corner)) SDC_FILE=constraints/isect_array.func$(CHECK_GRADE).sdc \
	  LIB_FILES="$(CHECK_LIBS_$(corner))" CORNER=$(corner) PHASE=$(phase) \
	  REPORT_FILE=$(CHECK_DIR)/port_paths_$(phase)$(CHECK_GRADE)_$(corner).rpt \
	  $(CHECK_RUN) sta -no_splash -exit scripts/port_paths.tcl \
	  > $(CHECK_DIR)/port_paths_$(phase)$(CHECK_GRADE)_$(corner).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " $(CHECK_DIR)/port_paths_$(phase)$(CHECK_GRADE)_$(corner).log || \
	  { echo "FAIL  port paths $(phase)$(CHECK_GRADE) $(corner): no result in" \
	    "$(CHECK_DIR)/port_paths_$(phase)$(CHECK_GRADE)_$(corner).log"; status=1; };)) \
	exit $$status

check-clock_tree:
	@status=0; \
	$(foreach corner,slow fast,\
	  $(call check_flat,func,$(corner)) ANNOTATION_FILE=$(CHECK_DIR)/clock_$(corner).annotation \
	  $(CHECK_RUN) $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/clock_insertion.tcl \
	  > $(CHECK_DIR)/clock_$(corner).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|note) |register clock pins" $(CHECK_DIR)/clock_$(corner).log || \
	  { echo "FAIL  clock tree $(corner): no result in $(CHECK_DIR)/clock_$(corner).log"; status=1; };) \
	exit $$status

# LAYOUT
# Pin positions stand in for routed wires only on a placed layout.
check-tile_wires:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	openroad -python scripts/check_wire_length.py $(or $(CHECK_ARRAY_DEF),$(call check_def,isect_array)) \
		--lef $(CHECK_TILE_LEF) $(if $(call check_placed,isect_array),--estimate) \
		> $(CHECK_DIR)/wire_length.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) " $(CHECK_DIR)/wire_length.log || { echo "FAIL  tile wires: no result"; status=1; }; \
	exit $$status

check-cells:
	@python3 scripts/check_cells.py --tile $(or $(CHECK_TILE_DEF),$(call check_def,isect_tile)) \
		--array $(call check_def,isect_array) $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef))

# SIMULATION
# Both runs need the simulator's four states: every flop starts unknown, so an open or an unreset register shows.
check_simulate = $(if $(SIM_NETLIST),$(CHECK_RUN) $(call SIM_NETLIST,$(1),$(2)),\
	echo "FAIL  no simulator: tools/tools.mk sets no SIM_NETLIST"; false)
check_tile_netlist = $(or $(CHECK_TILE_NETLIST),$(CHECK_DIR)/isect_tile.v)

check-scan_shift:
	@rm -rf $(CHECK_DIR)/scan_tile $(CHECK_DIR)/scan_array
	@mkdir -p $(CHECK_DIR)/scan_tile $(CHECK_DIR)/scan_array
	@status=0; \
	python3 scripts/scan_shift.py --level isect_tile --netlist $(check_tile_netlist) \
		--chains $(call check_record,isect_tile) --out $(CHECK_DIR)/scan_tile || status=1; \
	printf '%s\n' $(abspath $(CHECK_MODELS) $(check_tile_netlist) $(CHECK_DIR)/scan_tile/scan_shift_tb.sv) \
		> $(CHECK_DIR)/scan_tile/files.f; \
	$(call check_simulate,$(CHECK_DIR)/scan_tile/files.f,scan_shift_tb) > $(CHECK_DIR)/scan_tile/sim.log 2>&1 || status=1; \
	grep -E "(PASS|FAIL) " $(CHECK_DIR)/scan_tile/sim.log || { echo "FAIL  scan shift isect_tile: no result"; status=1; }; \
	python3 scripts/scan_shift.py --level isect_array --netlist $(CHECK_DIR)/isect_array.v \
		--chains $(call check_record,isect_array) --tile-netlist $(check_tile_netlist) \
		--tile-chains $(call check_record,isect_tile) --out $(CHECK_DIR)/scan_array || status=1; \
	printf '%s\n' $(abspath $(CHECK_MODELS) $(CHECK_SRAM_MODELS) $(check_tile_netlist) $(CHECK_DIR)/isect_array.v \
		$(CHECK_DIR)/scan_array/scan_shift_tb.sv) > $(CHECK_DIR)/scan_array/files.f; \
	$(call check_simulate,$(CHECK_DIR)/scan_array/files.f,scan_shift_tb) > $(CHECK_DIR)/scan_array/sim.log 2>&1 || status=1; \
	grep -E "(PASS|FAIL) " $(CHECK_DIR)/scan_array/sim.log || { echo "FAIL  scan shift isect_array: no result"; status=1; }; \
	exit $$status

check-reset_outputs:
	@rm -rf $(CHECK_DIR)/reset_tile $(CHECK_DIR)/reset_array
	@mkdir -p $(CHECK_DIR)/reset_tile $(CHECK_DIR)/reset_array
	@status=0; \
	python3 scripts/reset_outputs.py --level isect_tile --netlist $(check_tile_netlist) --out $(CHECK_DIR)/reset_tile \
		|| status=1; \
	printf '%s\n' $(abspath $(CHECK_MODELS) $(check_tile_netlist) $(CHECK_DIR)/reset_tile/reset_outputs_tb.sv) \
		> $(CHECK_DIR)/reset_tile/files.f; \
	$(call check_simulate,$(CHECK_DIR)/reset_tile/files.f,reset_outputs_tb) > $(CHECK_DIR)/reset_tile/sim.log 2>&1 || status=1; \
	grep -E "(PASS|FAIL) " $(CHECK_DIR)/reset_tile/sim.log || { echo "FAIL  reset outputs isect_tile: no result"; status=1; }; \
	python3 scripts/reset_outputs.py --level isect_array --netlist $(CHECK_DIR)/isect_array.v \
		--out $(CHECK_DIR)/reset_array || status=1; \
	printf '%s\n' $(abspath $(CHECK_MODELS) $(CHECK_SRAM_MODELS) $(check_tile_netlist) $(CHECK_DIR)/isect_array.v \
		$(CHECK_DIR)/reset_array/reset_outputs_tb.sv) > $(CHECK_DIR)/reset_array/files.f; \
	$(call check_simulate,$(CHECK_DIR)/reset_array/files.f,reset_outputs_tb) > $(CHECK_DIR)/reset_array/sim.log 2>&1 || status=1; \
	grep -E "(PASS|FAIL) " $(CHECK_DIR)/reset_array/sim.log || { echo "FAIL  reset outputs isect_array: no result"; status=1; }; \
	exit $$status

# FAULTS
# Each check runs once more on a copy of its input with one fault planted, and must fail there: a chain one flop
# short, a control output cut from its driver, hold buffers at 8% of the tile's area, a tile moved 3 um north,
# and heavy wires at the tile's stream outputs and on one leaf of its clock tree. The last needs the routed tile.
FAULT_DIR = $(CHECK_DIR)/faults
FAULT_MAKE = $(MAKE) --no-print-directory $(CHECK_SETTINGS) CHECK_DIR=$(FAULT_DIR)

# A check that passes on a fault fails this target. The line printed is the check's first miss that names the fault.
# A check that fails on another line than the one that names the fault fails the target too.
expect_fail = if $(1) > $(FAULT_DIR)/$(2).log 2>&1; then echo "FAIL  fault $(2): the check passed"; status=1; \
	else miss=$$(grep -m 1 -oE 'FAIL .*($(3)).*' $(FAULT_DIR)/$(2).log | cut -c 7-240); \
	if [ -n "$$miss" ]; then echo "PASS  fault $(2): $$miss"; \
	else echo "FAIL  fault $(2): the check failed, but no line names $(3)"; status=1; fi; fi;

check-faults: check-inputs
	@mkdir -p $(FAULT_DIR)
	@for input in models isect_tile.v isect_array.v $(foreach level,$(CHECK_LEVELS),\
		$(if $(call check_placed,$(level)),$(level).spef)); do ln -sfn $(abspath $(CHECK_DIR))/$$input $(FAULT_DIR)/$$input; done
	@python3 scripts/corrupt.py short-chain $(CHECK_DIR)/isect_tile.v $(call check_record,isect_tile) \
		$(FAULT_DIR)/short_chain.v
	@python3 scripts/corrupt.py open-output $(CHECK_DIR)/isect_tile.v chain_out_valid $(FAULT_DIR)/open_output.v
	@python3 scripts/corrupt.py hold-buffers $(call check_def,isect_tile) $(FAULT_DIR)/hold_buffers.def \
		$(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef))
	@python3 scripts/corrupt.py move-tile $(call check_def,isect_array) u_tile_r1c2 $(FAULT_DIR)/moved_tile.def
	@python3 scripts/corrupt.py heavy-nets $(call check_spef,isect_tile) "stream_out_data*" \
		$(FAULT_DIR)/heavy_outputs.spef
	@python3 scripts/corrupt.py heavy-nets $(call check_spef,isect_array) aresetn $(FAULT_DIR)/heavy_reset.spef
	$(if $(call check_placed,isect_tile),,@python3 scripts/corrupt.py heavy-nets $(call check_spef,isect_tile) \
		clknet_leaf_1_clk $(FAULT_DIR)/heavy_clock.spef)
	$(if $(call check_placed,isect_tile),,@python3 scripts/corrupt.py drop-nets $(call check_spef,isect_tile) \
		clknet_leaf_1_clk $(FAULT_DIR)/dropped_net.spef)
	@status=0; \
	$(call expect_fail,$(FAULT_MAKE) check-scan_shift CHECK_TILE_NETLIST=$(FAULT_DIR)/short_chain.v,short_chain,scan) \
	$(call expect_fail,$(FAULT_MAKE) check-reset_outputs CHECK_TILE_NETLIST=$(FAULT_DIR)/open_output.v,open_output,reset) \
	$(call expect_fail,$(FAULT_MAKE) check-cells CHECK_TILE_DEF=$(FAULT_DIR)/hold_buffers.def,hold_buffers,hold) \
	$(call expect_fail,$(FAULT_MAKE) check-tile_wires CHECK_ARRAY_DEF=$(FAULT_DIR)/moved_tile.def,moved_tile,u_tile_r1c2) \
	$(call expect_fail,$(FAULT_MAKE) check-flat_timing CHECK_TILE_SPEF=$(FAULT_DIR)/heavy_outputs.spef,heavy_outputs,\
		func slow) \
	$(if $(call check_placed,isect_tile),,$(call expect_fail,$(FAULT_MAKE) check-clock_tree \
		CHECK_TILE_SPEF=$(FAULT_DIR)/heavy_clock.spef,heavy_clock,inside a tile)) \
	$(if $(call check_placed,isect_tile),,$(call expect_fail,$(FAULT_MAKE) check-flat_timing \
		CHECK_TILE_SPEF=$(FAULT_DIR)/dropped_net.spef,dropped_net,shift fast)) \
	$(call expect_fail,$(FAULT_MAKE) check-port_paths CHECK_ARRAY_SPEF=$(FAULT_DIR)/heavy_reset.spef,heavy_reset,\
		port paths func slow) \
	exit $$status

# EQUIVALENCE
# The level's last netlist, the routed one once it exists, against its RTL. equiv-fault changes one gate of a copy
# of that netlist and passes only when the check then finds a difference.
include tools/equiv.mk

.PHONY: equiv equiv-fault
equiv:
	$(call equiv_run,check,)

equiv-fault:
	$(call equiv_run,fault,--fault)

# HAND-OFF
# The views that chip integration reads, for each level from its routed database.
include flow/common/handoff.mk

# METAL-ONLY ECO
# A changed RTL mapped onto the spare cells of a routed level, and the trial of release 1.2 in a scratch copy.
include flow/common/metal_eco.mk
