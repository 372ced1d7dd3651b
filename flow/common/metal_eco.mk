# METAL-ONLY ECO
# A changed RTL's netlist mapped onto the spare cells of a level's routed layout: only the nets whose pins change are
# routed again, and no cell is added, removed or moved.
#   make metal-eco LEVEL=isect_array ECO_NETLIST=path/synth.v ECO_DIR=build/eco
include tools/eco.mk

ECO_BASE ?= $(RESULTS)
ECO_DIR ?= $(BUILD)/metal_eco
ECO_NETLIST ?=
# A spare is taken within 40 um (Manhattan) of the centroid of the pins that its gate joins. The tile's clusters
# stand 14.3 um apart, and the column's 52 clusters one to some 460 um2, about 21 um apart, so every gate has several
# clusters within reach, while the new wires stay below the 60 um at which the flow puts in repeaters.
ECO_REACH_UM ?= 40
ECO_PATTERNS ?= 65536
ECO_HOLD ?= scan_en=0 test_mode=0
ECO_WORK = $(abspath $(ECO_DIR))/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(LEVEL)/base
ECO_LIBS = $(SS_LIB_FILES) $(SYNTH_MACRO_LIBS)
ECO_REMAP_LIBS = $(foreach lib,$(SS_LIB_FILES),$(if $(findstring _LVT_SS_,$(lib)),$(lib)))
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_WORK)

.PHONY: metal-eco
metal-eco:
	@test -n "$(ECO_NETLIST)" || { echo "ECO stop: ECO_NETLIST names no netlist"; exit 1; }
	@for file in $(ECO_NETLIST) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.sdc; do \
	  test -f $$file || { echo "ECO stop: no $$file"; exit 1; }; done
	rm -rf $(ECO_WORK) $(ECO_DIR)/remap_* $(ECO_DIR)/eco_* $(ECO_DIR)/$(LEVEL).*
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	date +%s > $(ECO_DIR)/start.txt
	python3 scripts/eco_patch.py --def $(ECO_BASE)/6_final.def --netlist $(ECO_NETLIST) --top $(LEVEL) \
		--lib $(ECO_LIBS) --remap-lib $(ECO_REMAP_LIBS) --remap-command "$(ECO_REMAP)" --reach $(ECO_REACH_UM) \
		--patterns $(ECO_PATTERNS) --hold $(ECO_HOLD) --out $(ECO_DIR) > $(ECO_DIR)/eco_patch.log 2>&1 || \
		{ grep -E "^ECO" $(ECO_DIR)/eco_patch.log; exit 1; }
	@grep -E "^ECO|^  (target|spare|difference)" $(ECO_DIR)/eco_patch.log
	ln -sfn $(abspath $(ECO_BASE))/6_final.odb $(ECO_RESULTS)/6_eco_base.odb
	ln -sfn $(abspath $(ECO_BASE))/6_final.sdc $(ECO_RESULTS)/6_eco_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/metal_eco.tcl) RUN_LOG_NAME_STEM=6_eco \
		ECO_EDITS=$(abspath $(ECO_DIR))/eco_edits.tcl EXTRACT_EXE=$(or $(EXTRACT_EXE),openroad) \
		> $(ECO_DIR)/metal_eco.log 2>&1 || { grep -E "ERROR|Error|^ECO" $(ECO_DIR)/metal_eco.log; exit 1; }
	@grep -E "^ECO|Number of violations" $(ECO_DIR)/metal_eco.log | tail -n 8
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/$(LEVEL).final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/$(LEVEL).gds
	python3 scripts/eco_layers.py $(ECO_BASE)/6_final.def $(ECO_DIR)/$(LEVEL).final.def \
		--report $(ECO_DIR)/eco_layers.rpt --changed $(ECO_RESULTS)/6_eco_nets.txt > $(ECO_DIR)/eco_layers.log 2>&1 || { cat $(ECO_DIR)/eco_layers.log; exit 1; }
	@grep -E "^ECO layers: (changed|[0-9])" $(ECO_DIR)/eco_layers.rpt
	@echo "ECO stage: $$(( $$(date +%s) - $$(cat $(ECO_DIR)/start.txt) )) s in all, outputs in $(ECO_DIR)"

# TRIAL
# A scratch copy of the committed project with the change of eco/isa2 applied: its array is synthesized there, the
# stage patches this checkout's routed array, and sign-off judges the copy on the patched files. A second run with
# a reach too small must stop for want of a spare.
ECO_TRIAL = build/eco_trial
ECO_TRIAL_COPY = $(ECO_TRIAL)/project
ECO_TRIAL_PATCH = eco/isa2/isa2.patch
ECO_TRIAL_CONFIG = signoff/isect_array_eco.toml
ECO_TRIAL_CHECKS ?= frozen equiv rtl bench gatesim routing timing drc
# The patch is local to the column's north end and its wires stay below M6, so the upper routing layers and the
# vias between them are frozen, chosen before the ECO runs.
ECO_TRIAL_FROZEN_LAYERS = M6 M7 V6
# The trial's nets are routed below those layers: on release 1.5's array the router took one via up to M6.
ECO_TRIAL_NET_LAYERS = M2-M5
ECO_TRIAL_STOP_REACH = 2
ECO_TRIAL_SOURCE = build/isect_array/orfs/results/asap7/isect_array/base
# The trial works on a copy of the routed array, so that a rebuild of the level meanwhile changes nothing in it.
ECO_TRIAL_BASE = $(ECO_TRIAL)/base
# The project Makefile includes this file; a run from these two files alone names both.
ECO_MAKEFILES ?= Makefile
ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -f ,$(ECO_MAKEFILES))

.PHONY: eco-trial
eco-trial:
	@test -f $(ECO_TRIAL_SOURCE)/6_final.odb || { echo "ECO trial: no routed array in $(ECO_TRIAL_SOURCE)"; exit 1; }
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL_BASE)
	cp $(addprefix $(ECO_TRIAL_SOURCE)/6_final.,odb def sdc) $(ECO_TRIAL_BASE)/
	mkdir -p $(ECO_TRIAL_COPY)/build
	git archive HEAD | tar -x -C $(ECO_TRIAL_COPY)
	cd $(ECO_TRIAL_COPY) && git apply $(abspath $(ECO_TRIAL_PATCH))
	ln -s $(abspath build/isect_tile) $(ECO_TRIAL_COPY)/build/isect_tile
	$(MAKE) --no-print-directory -C $(ECO_TRIAL_COPY) synth LEVEL=isect_array NUM_CORES=$(NUM_CORES)
	$(ECO_MAKE) metal-eco LEVEL=isect_array ECO_BASE=$(ECO_TRIAL_BASE) ECO_NET_LAYERS=$(ECO_TRIAL_NET_LAYERS) \
		ECO_NETLIST=$(ECO_TRIAL_COPY)/build/isect_array/synth/synth.v ECO_DIR=$(ECO_TRIAL)/eco
	python3 scripts/eco_trial_config.py $(ECO_TRIAL_COPY)/signoff/isect_array.toml \
		--synth $(abspath $(ECO_TRIAL_COPY))/build/isect_array/synth/synth.v \
		--def $(abspath $(ECO_TRIAL))/eco/isect_array.final.def --gds $(abspath $(ECO_TRIAL))/eco/isect_array.gds \
		--start $(abspath $(ECO_TRIAL_BASE))/6_final.def --layers $(ECO_TRIAL_FROZEN_LAYERS) \
		--out $(ECO_TRIAL_COPY)/$(ECO_TRIAL_CONFIG)
	@status=0; rm -f $(ECO_TRIAL)/verdicts.txt; \
	for check in $(ECO_TRIAL_CHECKS); do \
	  (cd $(ECO_TRIAL_COPY) && signoff run $(ECO_TRIAL_CONFIG) --only $$check -j 4 \
	    --out $(abspath $(ECO_TRIAL))/signoff_$$check) > $(ECO_TRIAL)/signoff_$$check.log 2>&1 || status=1; \
	  verdict=$$(grep -E "^SIGNOFF " $(ECO_TRIAL)/signoff_$$check.log | tail -n 1); \
	  echo "$$check: $${verdict:-no verdict, see $(ECO_TRIAL)/signoff_$$check.log}" | tee -a $(ECO_TRIAL)/verdicts.txt; \
	  test -n "$$verdict" || status=1; \
	done; \
	python3 scripts/eco_trial_figures.py $(foreach check,$(ECO_TRIAL_CHECKS),$(ECO_TRIAL)/signoff_$(check)) \
		--out $(ECO_TRIAL)/figures.txt > /dev/null || status=1; \
	if $(ECO_MAKE) metal-eco LEVEL=isect_array ECO_BASE=$(ECO_TRIAL_BASE) ECO_NET_LAYERS=$(ECO_TRIAL_NET_LAYERS) \
	    ECO_NETLIST=$(ECO_TRIAL_COPY)/build/isect_array/synth/synth.v ECO_DIR=$(ECO_TRIAL)/stop \
	    ECO_REACH_UM=$(ECO_TRIAL_STOP_REACH) > $(ECO_TRIAL)/stop.log 2>&1; then \
	  echo "ECO trial: the stage did not stop at a reach of $(ECO_TRIAL_STOP_REACH) um"; status=1; \
	else \
	  grep -h "^ECO stop: no free spare .* lies within $(ECO_TRIAL_STOP_REACH) um" $(ECO_TRIAL)/stop/eco_patch.log | \
	    tee $(ECO_TRIAL)/stop.txt; \
	  test -s $(ECO_TRIAL)/stop.txt || { echo "ECO trial: the stage failed, but not for want of a spare"; status=1; }; \
	fi; \
	exit $$status
