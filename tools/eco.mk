# METAL-ONLY ECO
# Synthesis maps a patch onto the spare kinds. The script reads its inputs from ECO_REMAP_* in the environment.
ECO_REMAP = $(SYNTH_EXE) $(abspath tools/eco_remap.tcl)
