include = "signoff/isect_tile.limits.toml"
design = "designs/isect_tile.json"

[files]
synth = "build/isect_tile/synth/synth.v"
def = "build/isect_tile/isect_tile.final.def"
gds = "build/isect_tile/isect_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/isect_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isect_tile.shift.sdc"]

# PORTS
# Every tile port meets a neighbor tile or the control column, on the core clock in function.
# The two budgets of each hop between neighbors add up to one period (plan, "Hop budgets"). The named
# groups come first, since the first entry that matches a port binds it.
[[timing.port]]
name = ["chain_out_valid", "chain_out_data*"]
modes = ["func"]
output_pct = [0, 70]

[[timing.port]]
name = ["stream_in_valid", "stream_in_first", "stream_in_data*"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["stream_out_valid", "stream_out_first", "stream_out_data*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["rst_n", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement"

# POWER
# The spheres run streams pairs at the full rate in every column, so it gives the sustained activity.
[power]
workload = "test=spheres,seed=5"

# HAND-OFF VIEWS
# The committed views that an integrator reads first, against those that the hand-off writes from this layout.
[[rebuilt]]
committed = "views/isect_tile/isect_tile.lef"
built = "build/handoff/isect_tile/isect_tile.lef"

[[rebuilt]]
committed = "views/isect_tile/isect_tile_slow.lib"
built = "build/handoff/isect_tile/isect_tile_slow.lib"

[[rebuilt]]
committed = "views/isect_tile/isect_tile_typical.lib"
built = "build/handoff/isect_tile/isect_tile_typical.lib"

[[rebuilt]]
committed = "views/isect_tile/isect_tile_fast.lib"
built = "build/handoff/isect_tile/isect_tile_fast.lib"

[[rebuilt]]
committed = "views/isect_tile/isect_tile.pins.txt"
built = "build/handoff/isect_tile/isect_tile.pins.txt"

[[rebuilt]]
committed = "views/isect_tile/isect_tile.func.sdc"
built = "build/handoff/isect_tile/isect_tile.func.sdc"

[[rebuilt]]
committed = "views/isect_tile/isect_tile.shift.sdc"
built = "build/handoff/isect_tile/isect_tile.shift.sdc"
