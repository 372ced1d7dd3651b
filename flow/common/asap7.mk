# LIBRARIES
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
VT_FLAVORS = LVT RVT SLVT
LIB_GROUPS = AO INVBUF OA SIMPLE SEQ
ss_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SS_LIB_FILES = $(ss_libs)
ff_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))))
FF_LIB_FILES = $(ff_libs)
tt_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
TT_LIB_FILES = $(tt_libs)

# CELL SELECTION
# Fractional drives are barred as in the platform, to ease congestion.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*

# DFFHQx4, DFFLQx4 and the set-reset flop have no scan twin, so the scan swap could not reach them.
NO_SCAN_TWIN = DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Synthesis uses neither scan flops nor clock gates of its own: the first come from the scan swap
# after the floorplan, the second only where the RTL instantiates them.
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) $(NO_SCAN_TWIN) SDF*_ASAP7* ICG*_ASAP7*
PNR_DONT_USE = $(PLATFORM_DONT_USE) $(NO_SCAN_TWIN) ICG*_ASAP7*

# VIEWS
LEF_FILES = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
