# Sign-off of the engine top level (gpll_engine)
include = "signoff/gpll_engine.limits.toml"
design = "designs/gpll_engine.json"

[files]
synth = "build/gpll_engine/synth/gpll_engine.v"
def = "build/gpll_engine/flow/gpll_engine.def"
gds = "build/gpll_engine/flow/gpll_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/gpll_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpll_engine.shift.sdc"]

# The eight tiles, hardened at their own level
[[macro]]
name = "gpll_tile"
lef = "build/gpll_tile/flow/views/gpll_tile.lef"
gds = "build/gpll_tile/flow/gpll_tile.gds"
lib = { slow = "build/gpll_tile/flow/views/gpll_tile_SS.lib", typical = "build/gpll_tile/flow/views/gpll_tile_TT.lib", fast = "build/gpll_tile/flow/views/gpll_tile_FF.lib" }

# Edge and result buffers
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
model = ["sim/fakeregfile_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, "gpll_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, through the tiles' scan inputs, which the RTL ties low and which a tile reads only while scan_en is high"

# AXI4-Lite ports that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits are not decoded"
