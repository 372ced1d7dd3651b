# Synthesis reads the SRAMs' views and the tile's slow view, whose cell stands for the tile's RTL.
export SYNTH_MACRO_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)

# The port paths of the top start or end at registers beside the ports, and port delays count from the registers'
# mean clock arrival, so synthesis charges them no tree latency.
export SYNTH_TREE_LATENCY = 0
