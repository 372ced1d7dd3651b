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
