# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)

# PLACE AND ROUTE
# The flow's own scripts run in this tool, which takes OpenROAD's commands.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)

# PICTURES
# The router draws no image, so layouts are drawn by OpenROAD from DEF.
VIEW_EXE ?= openroad

# LAYOUT OPTIONS
# Procedures that hold the router's own commands, for the flow's hooks.
export LAYOUT_OPTIONS_TCL = $(abspath tools/layout_options.tcl)

# SIMULATION
# Netlist runs start every flop unknown and leave the cells' timing out. $(1) is a file list, $(2) the top module.
SIM_EXE ?= poppy
SIM_NETLIST = $(SIM_EXE) sim -nospecify --threads 4 -f $(1) --top $(2)
# RTL runs keep the design's assertions and exit 1 on any that fails. $(3) holds the simulator's build cache.
SIM_RTL = $(SIM_EXE) sim --threads 4 --cache $(3) -f $(1) --top $(2)
