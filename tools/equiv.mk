# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_REF_EXE ?= $(SYNTH_EXE)
EQUIV_THREADS = 4
EQUIV_DIR = build/equiv/$(LEVEL)

# STAGE
# The last database that the layout has saved, unless EQUIV_STAGE names one.
EQUIV_STAGES = place cts grt route eco final
EQUIV_ODB_place = 3_place.odb
EQUIV_ODB_cts = 4_cts.odb
EQUIV_ODB_grt = 5_1_grt.odb
EQUIV_ODB_route = 5_3_fillcell.odb
EQUIV_ODB_eco = 5_route.odb
EQUIV_ODB_final = 6_final.odb
EQUIV_STAGE ?= $(lastword $(foreach stage,$(EQUIV_STAGES),$(if $(wildcard $(RESULTS)/$(EQUIV_ODB_$(stage))),$(stage))))
EQUIV_ODB = $(RESULTS)/$(EQUIV_ODB_$(EQUIV_STAGE))

# REFERENCE AND JOB
# The design's macros stay black boxes, compared at their pins. The RTL ties the scan outputs to zero and the
# layout stitches them, so they leave both sides, and scan_en is held low.
EQUIV_BOXES = $(call json_list,macros)
EQUIV_LIBS = $(SS_LIB_FILES) $(SYNTH_MACRO_LIBS)
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en=0 $(EQUIV_CONSTANTS_$(LEVEL))
EQUIV_WALL_S = $(or $(EQUIV_WALL_S_$(LEVEL)),1800)
EQUIV_MODE = $(or $(EQUIV_MODE_$(LEVEL)),replace)
EQUIV_REGISTERS = $(EQUIV_REGISTERS_$(LEVEL))
EQUIV_GOLDEN_X = $(or $(EQUIV_GOLDEN_X_$(LEVEL)),free)
EQUIV_CONTROL_RULE = $(or $(EQUIV_CONTROL_RULE_$(LEVEL)),on)

# HINTS
# Synthesis runs once more with its inner stages written out, which guide the checker's search. The hints are
# current while that run gives the netlist that the layout read, byte for byte.
EQUIV_HINT_DIR = $(EQUIV_DIR)/synth
EQUIV_HINTS = $(EQUIV_HINTS_$(LEVEL))
EQUIV_SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v

define equiv_hints
	@if ! cmp -s $(EQUIV_HINT_DIR)/synth.v $(EQUIV_SYNTH_NETLIST); then \
	  rm -rf $(EQUIV_HINT_DIR) && mkdir -p $(EQUIV_HINT_DIR) && \
	  SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(SDC) \
	  SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT_DIR=$(EQUIV_HINT_DIR) \
	  NUM_CORES=$(EQUIV_THREADS) EQUIV_STAGES_DIR=$$(readlink -f $(EQUIV_HINT_DIR))/stages \
	  nice $(SYNTH_EXE) tools/equiv_stages.tcl > $(EQUIV_HINT_DIR)/synth.log 2>&1 || \
	  { tail -5 $(EQUIV_HINT_DIR)/synth.log; echo "FAIL  $(call equiv_name,$(2)): no hints"; exit 1; }; \
	fi
	@cmp -s $(EQUIV_HINT_DIR)/synth.v $(EQUIV_SYNTH_NETLIST) || \
	  echo "note: the hints come from a netlist other than $(EQUIV_SYNTH_NETLIST), so the search may stay open"
	@cp -rl $(EQUIV_HINT_DIR)/stages $(equiv_run_dir)/in/stages
endef

# LEVELS
# The array's registers are related along the inner stages of synthesis, which name them as the layout keeps them,
# and the proof holds from the first clock edge with no reset. Without the stages the search finds no relation. With
# registers paired by name the checker reads every flop of the kit as the complement of its RTL register, which it
# allows only where all clocks are plain.
# The AXI4-Lite clock comes from the divider flop through the AO22 mux. Under the control rule the stages stop at
# u_cfg_regs.enable_axi, the first register on that clock, so the rule is off and pulses on clocks and resets are
# left to timing.
# The request queue has three entries under a two-bit pointer, and the reference reads x past its end (SV-276). The
# RTL leaves that value open, so the golden's x may take any value there.
EQUIV_WALL_S_isect_tile = 900
EQUIV_WALL_S_isect_array = 600
EQUIV_HINTS_isect_array = 1
EQUIV_MODE_isect_array = strict
EQUIV_REGISTERS_isect_array = free
EQUIV_GOLDEN_X_isect_array = dont_care
EQUIV_CONTROL_RULE_isect_array = off
EQUIV_CONSTANTS_isect_array = test_mode=0

# RUN
# $(1) is the run folder and $(2) is empty for the check or --fault for the run on a changed gate. The checker
# refuses paths through links and inputs in its working folder, so it runs in the real folder with the inputs
# one folder below.
equiv_run_dir = $(EQUIV_DIR)/$(1)
equiv_name = equivalence $(LEVEL) $(EQUIV_STAGE)$(if $(1), fault)

define equiv_run
	@test -n "$(EQUIV_STAGE)" && test -f "$(EQUIV_ODB)" || \
		{ echo "FAIL  $(call equiv_name,$(2)): no layout database in $(RESULTS)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "FAIL  $(call equiv_name,$(2)): $(DESIGN_JSON) names no files"; exit 1; }
	@rm -rf $(equiv_run_dir)
	@mkdir -p $(equiv_run_dir)/in
	@echo "$(LEVEL): $(EQUIV_STAGE) netlist from $(EQUIV_ODB)"
	@$(EQUIV_REF_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(equiv_run_dir)/in/ref.findings \
		-o $(equiv_run_dir)/in/ref.v $(RTL_FILES) > $(equiv_run_dir)/ref.log 2>&1 || \
		{ tail -5 $(equiv_run_dir)/ref.log; echo "FAIL  $(call equiv_name,$(2)): no reference"; exit 1; }
	@ODB_FILE=$(EQUIV_ODB) LIB_FILES="$(SS_LIB_FILES)" NETLIST_FILE=$(equiv_run_dir)/$(EQUIV_STAGE).v SPEF_FILE= \
		$(PNR_EXE) -exit scripts/write_netlist.tcl > $(equiv_run_dir)/netlist.log 2>&1 || \
		{ tail -5 $(equiv_run_dir)/netlist.log; echo "FAIL  $(call equiv_name,$(2)): no netlist"; exit 1; }
	@python3 tools/equiv.py netlist $(equiv_run_dir)/$(EQUIV_STAGE).v $(equiv_run_dir)/in/net.v \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --registers-of $(EQUIV_SYNTH_NETLIST) $(2)
	$(if $(EQUIV_HINTS),$(call equiv_hints,$(1),$(2)))
	@python3 tools/equiv.py job --design $(DESIGN_JSON) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --constant ,$(EQUIV_CONSTANTS)) $(if $(EQUIV_HINTS),--hints in/stages) --mode $(EQUIV_MODE) \
		$(if $(EQUIV_REGISTERS),--registers $(EQUIV_REGISTERS)) --golden-x $(EQUIV_GOLDEN_X) \
		--control-rule $(EQUIV_CONTROL_RULE) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) -o $(equiv_run_dir)/job.yaml
	@cd "$$(readlink -f $(equiv_run_dir))" && status=0 && \
		{ nice $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
		python3 $(abspath tools/equiv.py) result report.json --exit $$status --name "$(call equiv_name,$(2))" $(2)
endef
