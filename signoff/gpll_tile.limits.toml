# Limits of the Kobellite-GPLL tile (gpll_tile), from the engine's requirements
kind = "block"
kit = "asap7"

# Twice the planned 38,000 cells of one tile
cells = 76000

# The tile's share of the 3 % static drop per rail (the top has 2 %)
[limits]
ir_drop_pct = 1.0

# Tiles route and carry their own grid on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: 1.5 GHz, 20 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# Core clock, scan shift mode: 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at freeze: the frozen tile's 5,253 um2 of cells at 72 % utilization of its
# core (7,295 um2), with the core's margin to the die (2.5 %)
[[goal]]
figure = "die_area_um2"
max = 7500
