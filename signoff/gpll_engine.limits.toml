# Limits of the Kobellite-GPLL engine top level (gpll_engine), from the engine's requirements
kind = "block"
kit = "asap7"

# Twice the planned 28,000 cells of the top's own logic
cells = 56000

# The top's share of the 3 % static drop per rail (each tile has 1 %)
[limits]
ir_drop_pct = 2.0

# The top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each of the 24 SRAMs counts 5 mW in the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 5.0

# Core clock, functional mode: 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite clock, divided by two from clk at the top
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.020]

# Core clock, scan shift mode: 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# In shift mode the AXI clock gate is held open, so a clock of this name, if defined, is clk itself
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
optional = true

# West: edge ingress (valid, data, context tag in; ready out)
[[timing.port]]
name = ["edge_in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# West: segment request channel (valid and request out; ready in)
[[timing.port]]
name = ["seg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East: result egress (valid, data, tag out; ready in)
[[timing.port]]
name = ["result_out_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# South: AXI4-Lite on the divided clock, its reset included
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every other port in functional mode (clock, core reset, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput of the workload run, with a 128-edge warm-up
[[goal]]
figure = "bench_results_per_cycle"
min = 12.8

# Outline at freeze: eight tiles of 7,500 um2 at 72 % utilization, the channels and
# margins, and the spine of 38,400 um2 as frozen (about 105,800 um2)
[[goal]]
figure = "die_area_um2"
max = 106000
