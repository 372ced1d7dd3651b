include = ["signoff/isect_array.limits.toml", "signoff/isect_array.power.toml"]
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

# The tile is hardened once and placed sixteen times, with a timing view for each corner. With no macro_mw of its
# own, each instance draws the power of the tile's run in report, which must have judged this GDS.
[[macro]]
name = "isect_tile"
lef = "build/isect_tile/views/isect_tile_final.lef"
gds = "build/isect_tile/isect_tile.gds"
lib = { slow = "build/isect_tile/views/isect_tile_final_slow.lib", typical = "build/isect_tile/views/isect_tile_final_typical.lib", fast = "build/isect_tile/views/isect_tile_final_fast.lib" }
report = "build/isect_tile/signoff/report.json"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are whole words, so the two low address bits are not read"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers hold two bits of their first byte, and the rest of every write is ignored"

[[allow]]
what = "unread_input"
names = ["l1_rsp_data[226]", "l1_rsp_data[227]", "l1_rsp_data[228]", "l1_rsp_data[229]", "l1_rsp_data[230]", "l1_rsp_data[231]", "l1_rsp_data[232]", "l1_rsp_data[233]", "l1_rsp_data[234]", "l1_rsp_data[235]", "l1_rsp_data[236]", "l1_rsp_data[237]", "l1_rsp_data[238]", "l1_rsp_data[239]", "l1_rsp_data[240]", "l1_rsp_data[241]", "l1_rsp_data[242]", "l1_rsp_data[243]", "l1_rsp_data[244]", "l1_rsp_data[245]", "l1_rsp_data[246]", "l1_rsp_data[247]", "l1_rsp_data[248]", "l1_rsp_data[249]", "l1_rsp_data[250]", "l1_rsp_data[251]", "l1_rsp_data[252]", "l1_rsp_data[253]", "l1_rsp_data[254]", "l1_rsp_data[255]"]
reason = "bits 255 to 226 of a primitive beat are ignored, as the interface document says"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every register access is answered OKAY, as the interface document says"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_r*c*.scan_in"]
reason = "scan data, which only shift mode uses; in function scan_en is 0 and no scan flop takes it"

# TIMING
[[timing.offset]]
name = ["u_clk_div.u_divider"]
reason = "review row R11: the divider takes its own early tap of the tree, so that clk_axi reaches its registers with the core's; it samples clk_div_phase that much earlier"

# HAND-OFF VIEWS
# The committed views that an integrator reads first, against those that the hand-off writes from this layout.
[[rebuilt]]
committed = "views/isect_array/isect_array.lef"
built = "build/handoff/isect_array/isect_array.lef"

[[rebuilt]]
committed = "views/isect_array/isect_array_slow.lib"
built = "build/handoff/isect_array/isect_array_slow.lib"

[[rebuilt]]
committed = "views/isect_array/isect_array_typical.lib"
built = "build/handoff/isect_array/isect_array_typical.lib"

[[rebuilt]]
committed = "views/isect_array/isect_array_fast.lib"
built = "build/handoff/isect_array/isect_array_fast.lib"

[[rebuilt]]
committed = "views/isect_array/isect_array.pins.txt"
built = "build/handoff/isect_array/isect_array.pins.txt"

[[rebuilt]]
committed = "views/isect_array/isect_array.func.sdc"
built = "build/handoff/isect_array/isect_array.func.sdc"

[[rebuilt]]
committed = "views/isect_array/isect_array.shift.sdc"
built = "build/handoff/isect_array/isect_array.shift.sdc"
