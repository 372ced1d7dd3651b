# PLATFORM
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# PROJECT
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# TIMING
export SKIP_REPORT_METRICS = 1
export SKIP_LAST_GASP = 1
