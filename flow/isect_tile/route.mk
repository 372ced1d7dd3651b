# CLOCK TREE
# The tree is built of strong SLVT buffers only. Every port path loses the derates on the whole insertion delay,
# since its input delay counts from a register's clock pin with no common path to credit, so the faster buffers
# pay for themselves.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_wires.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again once the tree stands, and
# only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_COMMON)/repair_cts.tcl

# Flat timing across the array reads hold inside a tile a few ps worse than the tile alone, so hold is kept 6 ps
# clear here.
export HOLD_SLACK_MARGIN = 6

# Registers that miss setup from an input are clocked 20 to 25 ps later through one more buffer. Sign-off holds
# port registers within 5% of the period (42 ps) of the mean arrival.
export PORT_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
# Routing costs the input paths up to 12 ps against the tree's estimate (release 1.1 lost 4 ps, and two trial
# placements with spares lost 3 and 12), so registers within 20 ps of setup from an input are clocked later too.
export PORT_CLOCK_SLACK = 20

# The tree costs the port paths some 30 ps against placement. Repair after the tree and at global route may
# therefore close near misses with larger cells and a few registers moved between leaves of the tree.
export SKIP_LAST_GASP = 0

# SLVT CAP
# The repairs after the tree and the ECO hand SLVT cells with slack to spare back to LVT while the tile holds more
# than 27.5% of its cells at SLVT, half a point under the specification's 28% (plan, "Vt and hold").
export SLVT_CAP_PCT = 27.5
export SLVT_CAP_KEEP_PS = 10

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/report_grt.tcl

# ECO
# Timing is repaired once more on the extracted wires of the routed tile.
export ECO_REPAIR = 1
# The ECO, the final report and so the tile's timing views take the routed wires from the open extractor that
# sign-off runs at both levels, as the array's do, rather than from the router's own extraction.
export ROUTED_EXTRACTION = open
export EXTRACT_EXE = openroad
# Hold is repaired in the shift mode too, since the flow's own constraints time function alone.
export ECO_SHIFT_SDC = $(PROJECT_DIR)/constraints/isect_tile.shift.sdc

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/report_final.tcl
