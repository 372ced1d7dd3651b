# Synthesis reads the SRAMs' views and the tile's slow view, whose cell stands for the tile's RTL.
export SYNTH_MACRO_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
