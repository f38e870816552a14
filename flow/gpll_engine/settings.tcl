# Top flow settings

# Outline
# Two rows of four tiles face each other across the spine, the south row mirrored, with
# plain channels between the tiles of a row. The spine's height follows from the area of
# the top's own cells at spine_utilization, counted with the scan swap and placed_growth,
# and the two SRAM rows. Margin and channel are multiples of 0.432 um (sites and M5 tracks), and
# the margin of 0.27 um rows too, so that tiles and rows line up with the tracks.
set tile_master gpll_tile
set tile_channel 9.936
set die_margin 2.16
# The spine's logic between the SRAM rows is sized for 52 % after placement growth. A
# spine sized for 45 % was needed while a band of SRAMs crossed its middle and left only
# M6 to horizontal wires there (engine-19 to engine-25); with the SRAMs in rows along the
# tiles, global routing left one or two gcell edges over capacity at 52 % (engine-27 and
# engine-29).
set spine_utilization 0.52
set placed_growth 1.24

# Tiles by column, west to east: north row first, then the mirrored south row
set tile_columns {
  {g_tile[0].u_tile g_tile[4].u_tile}
  {g_tile[1].u_tile g_tile[5].u_tile}
  {g_tile[2].u_tile g_tile[6].u_tile}
  {g_tile[3].u_tile g_tile[7].u_tile}
}

# SRAMs of a tile, each under the tile pins that it serves
# The SRAMs stand on their sides in a row along each tile edge of the spine, pins towards
# the tile, so that every pin takes a via straight up to M5 on its own track. Standing
# upright in pairs across the middle of the spine (engine-25), their M4 pins at 0.144 um
# had to fan out into 13 um channels, and the router left 3,800 violations there. A
# buffer is named by the tile pins of a bus slice; %t is the tile index.
set sram_buffers {
  lane_0 eb_rdata 0 63 {g_tile[%t].g_lane[0].u_edge_buffer.u_macro}
  result rb_wdata 0 63 {g_tile[%t].u_result_buffer.u_macro}
  lane_1 eb_rdata 64 127 {g_tile[%t].g_lane[1].u_edge_buffer.u_macro}
}
# Wires between the SRAM pins and the tile pins turn on M4 and M6 in the gap
set sram_gap 3.24
set sram_spacing 1.0
set macro_halo 1.0

# Pins
# West and east pins stand within the spine on M4 and M6, south pins in the middle fifth
# of the south edge on M5 and M7, under the middle channel of the south row.
set west_pins {clk rst_n axi_phase edge_in_* seg_req_*}
set east_pins {result_out_*}
set south_pins {s_axi_* scan_en scan_in* scan_out*}
set south_pin_span {0.40 0.60}

# Taps
set tap_distance 25

# Power grid
# The spine has its own M1 to M6 grid. M7 straps run north to south over everything and
# land on the tiles' M6 pins, M8 and M9 carry power across the die, and the SRAMs' M4
# rails join M5 and M7 straps over them. M6 and M7 keep about the track share of a
# 0.288 and 0.544 um strap at 17.28 um, at half the pitch, so that no cell row lies more
# than about 6.5 um from an M6 strap of either net and both nets reach the spine's ends.
# M8 and M9 carry no signal and are nearly half metal. Each of the 24 SRAMs counts
# 13.3 mW (19 mA) in the drop analysis, more than half of the top's 606 mW.
set grid_m5_width 0.12
set grid_m5_pitch 8.64
set grid_m6_width 0.16
set grid_m6_pitch 8.64
set grid_m7_width 0.288
set grid_m7_pitch 8.64
set grid_m8_width 2.0
set grid_m8_pitch 8.64
set grid_m9_width 2.0
set grid_m9_pitch 8.64
set grid_end_inset 0.96
# An SRAM on its side has its M4 rails north to south, so M6 straps cross them. The M7
# straps take the current from M8 down to those.
set sram_m6_width 0.16
set sram_m6_pitch 2.16
set sram_m7_width 0.288
set sram_m7_pitch 4.32
set tile_m7_width 0.544
set tile_m7_pitch 4.32

# Scan
# Each top chain joins a share of the top's own flops with four tile chains in series.
set scan_chains 16
set tile_scan_chains 8

# Placement
# At a target of 0.72 the placer packed the collector's east half to 75 % and more,
# and with its hold buffers the spine there took more wire than the router could lay
# (engine-16). The placer now spreads for routes too, to a lower target.
set place_density 0.55
set min_route_layer M2
set max_route_layer M7

# Repair
set max_fanout 24
set setup_margin 0.0

# Reports
set picture_width 800

# Timing corners from the clock tree on
set timing_corners {SS FF}

# Clock tree
# A trunk of root buffers runs from the clock pin along the spine's centre line to its
# middle, trunk_step apart, and the tree is built from its end. The tiles' clock pins are
# balanced by the insertion delay in their timing views.
set trunk_step 60.0
set clock_min_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set sram_write_lead 2

# Repair after the tree
# Hold repair at a 10 ps margin put in 26,000 buffers (engine-16), most of them on
# ends that the tree's routed wires later moved anyway, so the margin is halved.
set clock_setup_margin 10.0
set hold_margin 5.0

# Routing
# Global routing keeps a tenth of each layer's tracks free for pin access and vias. At
# no reserve it saw two edges over capacity where the detailed router left 360,000
# violations (engine-16).
set route_adjustment 0.10
set route_setup_margin 5.0
set routed_hold_margin 5.0
# The router's eighth pass reopens the route it has nearly closed (42 violations to
# 2,733 in engine-27) before it converges again, so it gets as many passes as the tile.
set route_iterations 64
set route_seed 42

# Fill
set filler_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Balance of the tile tree against the register tree
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 10.0
set balance_rounds 12

# Port registers within port_skew_target of the mean at SS on the routed tree, below the
# specification's 30 ps
set port_skew_target 15.0
set port_delay_buffer BUFx4_ASAP7_75t_L
# Late port registers' branches get stronger buffers, one step a branch a round
set port_upsize_rounds 10
set clock_stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
