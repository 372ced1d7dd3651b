# CLOCK TREE
# The trunk from the port to the tiles, the column's tap and the divider's tap is built by hand in the channels,
# with strong SLVT buffers on M5 to M7. The builder then clocks the column from its tap.
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_TRUNK_LAYERS = M5-M7
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_SL -apply_ndr none
# Stages at the centre delay the tile pins until the tiles' registers are clocked with the column's. With two, flat
# timing of the routed array found the tiles' registers 20 ps (FF) and 24 ps (SS) ahead of the column's on the mean,
# and one stage takes about 15 and 24 ps. The gated tile of release 1.3 clocks most of its registers through a
# gate, which its view's latency does not follow: with three stages the tiles' registers stood 19 ps (FF) and
# 25 ps (SS) ahead; with four, 9.8 ps (SS) and 8.9 ps (FF) ahead, so five stages followed. Chained gate by gate,
# the column's registers came 8 ps (SS) and 5 ps (FF) earlier, and with five stages the tiles' registers stood
# 27 ps (SS) and 18 ps (FF) behind them. Flat timing takes the output budgets from the tiles' registers, and the
# shift hold of axi_bvalid fell to 3.6 ps there, so the tiles are back on four stages.
export CLOCK_TILE_STAGES = 4
# The divider's branch up the channel beside the column has three stages, which clock the AXI4-Lite registers
# within some 15 ps of the core registers' mean at SS. Two more behind its tap stand for the divider's delay from
# clock to output, which scan shift skips.
export CLOCK_DIVIDER_STAGES = 3
export CLOCK_SHIFT_STAGES = 2
export CLOCK_SHIFT_BUFFER = BUFx2_ASAP7_75t_R
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again once the tree stands, and
# only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export PORT_BUFFER = BUFx4f_ASAP7_75t_SL
export REPEATER_DISTANCE = 60
# The ECO and the final report read the routed wires as sign-off does (ROUTED_EXTRACTION below), so this margin
# is one that sign-off sees. It stays at the 10 ps of release 1.0, which the flow's own extraction ate up there.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 15 ps after the tree (the ECO takes its own margin below). With no margin the ECO's hold
# repair took the ray setup's paths from +7.7 to +2.4 ps in the flow's reading, and sign-off read +8.0 ps.
export SETUP_SLACK_MARGIN = 15
export SKIP_LAST_GASP = 0

# GLOBAL ROUTE
# The global routes put the column's clock skew at 70 to 100 ps where extraction finds 50, so hold repaired there is
# mostly not needed. Repair waits for the extracted wires of the routed layout.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/report_grt.tcl

# ROUTE
# Timing is repaired once more on the extracted wires, and the changed nets are routed again.
export ECO_REPAIR = 1
# A second round runs where the routed result of the first leaves some scene's hold under 8 ps: the first round
# of release 1.3 ended a scan path at 4.9 ps in shift at FF that it had repaired to 10 ps on estimated wires.
export ECO_ROUNDS = 2
# Each round repairs slew and load on the extracted wires before timing.
export ECO_REPAIR_DESIGN = 1
export ECO_HOLD_FLOOR = 8
# The ECO reads the array's constraints again on the extracted wires (ECO_ROUTED_CONSTRAINTS), so that the port
# budgets hang on a register picked on routed wires, as sign-off's are. The flow's one pick serves both corners,
# where sign-off picks one at each, and stands about 4 ps of arrival off sign-off's at SS. The ECO repairs setup to
# 45 ps; against 35 ps the array's sign-off setup read +37.1 ps and not +36.4, its function hold at FF +7.7 ps and
# not +9.9 (run record "The array's setup at its ports"). The paths from aresetn to the AXI4-Lite outputs that it
# gates stay under the margin: the router's timer gives them no credit for the clock path that their two port
# delays share, sign-off's timer only part of it, and no repair of the cells between the ports makes up for that
# (run record "The AXI4-Lite reset at 45% of its period").
export ECO_ROUTED_CONSTRAINTS = 1
export ECO_SETUP_SLACK_MARGIN = 45
# The router's own extraction reads some 13% more wire capacitance than the open extractor that sign-off runs, on
# the same layout, rules and via resistances, which put the flow's hold 8.6 ps above sign-off's at release 1.0
# (runs/hold_extraction.rst). The ECO and the final report therefore take the routed wires from the open extractor,
# the machine's OpenROAD, run on the layout written as DEF.
export ROUTED_EXTRACTION = open
export EXTRACT_EXE = openroad
# Hold is repaired in the shift mode too, since the flow's own constraints time function alone. The layout's shift
# constraints ask the outputs for 10 ps more hold than sign-off's, which flat timing takes from them.
export ECO_SHIFT_SDC = $(PROJECT_DIR)/constraints/isect_array.flow_shift.sdc

# FINISH
# The tile's layout is merged into the GDS. The SRAMs have none in the kit and stay empty cells.
export ADDITIONAL_GDS = $(TILE_GDS)
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/report_final.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
