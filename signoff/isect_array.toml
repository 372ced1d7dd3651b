include = "signoff/isect_array.limits.toml"
design = "designs/isect_array.json"

[files]
synth = "build/isect_array/synth/synth.v"
def = "build/isect_array/isect_array.final.def"
gds = "build/isect_array/isect_array.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/isect_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isect_array.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The tile is hardened once and placed sixteen times, with a timing view for each corner.
[[macro]]
name = "isect_tile"
lef = "build/isect_tile/views/isect_tile.lef"
gds = "build/isect_tile/isect_tile.gds"
lib = { slow = "build/isect_tile/views/isect_tile_slow.lib", typical = "build/isect_tile/views/isect_tile_typical.lib", fast = "build/isect_tile/views/isect_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement"

# COVERAGE
[[coverage.exclude]]
module = "leaf_dir"
text = ["if ((filling[a] || resident[a]) && !stale[a] && (filling[b] || resident[b]) && !stale[b]"]
reason = "the failing branch of the check that no row holds one leaf in two live slots, which no input reaches while the directory is correct"
