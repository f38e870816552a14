# Sign-off of the tile (gpll_tile), hardened once and placed eight times
include = "signoff/gpll_tile.limits.toml"
design = "designs/gpll_tile.json"

[files]
synth = "build/gpll_tile/synth/gpll_tile.v"
def = "build/gpll_tile/flow/gpll_tile.def"
gds = "build/gpll_tile/flow/gpll_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/gpll_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpll_tile.shift.sdc"]

# Port budgets
# Register ports get 60 % of the period outside the tile. The macro paths
# first take the macro's own time, derated by 10 %, and split the rest
# alike. The tile's timing constraints give the derivation.
[[timing.port]]
name = ["eb_rdata"]
modes = ["func"]
input_ns = [0.196, 0.496]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["eb_ren", "eb_raddr", "rb_wen", "rb_waddr", "rb_wdata"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.055, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In shift mode the read data still comes from the SRAM's clock to output
[[timing.port]]
name = ["eb_rdata"]
modes = ["shift"]
input_ns = [0.196, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The bench's edge and result buffers
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Registers whose next state sign-off's comparison cannot follow
# Synthesis re-encodes the sequencer's open flags from what reset makes of them, and
# sign-off's comparison starts them from states that reset never reaches. The
# project's equivalence check, from reset, proves the routed netlist equal to the RTL
# (make equiv-routed-tile).
[[retimed]]
registers = ["u_sequencer.open*"]
reason = "synthesis re-encodes the sequencer's open flags from their reset states; the routed netlist is proved equal to the RTL from reset by the project's equivalence check"

# Tile port bench: debug writes, collector pauses and resets that the top's bench
# never makes at a tile's ports
[[extra_bench]]
top = "gpll_tile_tb"
files = ["tb/gpll_tile_tb.sv"]
plusargs = ["+test=ports"]
