# SPARE CELLS
# One cluster holds the kinds that the netlists use most, in LVT, one scan flop and the tie cell that holds every
# input: 14 cells on 5.83 um of row (1.575 um2). The platform bars the weak xp cells, so the spares are x1 and up.
# The flop is RVT, to which power recovery would otherwise swap it, since it is left free for the tree builder.
export SPARE_CLUSTER = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
	AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 \
	SDFHx1_ASAP7_75t_R 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_FREE_CELLS = SDFH*
