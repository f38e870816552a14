# Tile flow settings

# Floorplan
# The core is sized from the netlist's cell area. Growth covers taps and repair
# buffers, taken from the last placed run (tile-07), so that the placed design lands on
# the utilization target. The scan swap is counted apart.
set core_utilization 0.72
set placed_growth 1.045
set core_margin 0.54
set die_width_step 0.432

# The top's outline is about 2:1 with a spine of spine_height between two rows of four
# tiles and channels of channel_width, so a tile is wider than tall by
# spine_height / 2 - 1.5 * channel_width / 2. The spine's height is the top's, from
# its last placed run (64.53 um in engine-07).
set spine_height 65.0
set channel_width 9.936

# Placement fences, west to east, by instance name prefix
# Lane 0 lies west, lane 1 east, and the register file between them. The band under the
# fences, along the pin edge, holds the sequencer and packer. The fences shape global
# placement only, and repair releases them.
set fences {
  lane_0 {g_lane[0].u_lane}
  regfile {u_regfile}
  lane_1 {g_lane[1].u_lane}
}
set regfile_prefixes {u_regfile}
set lane_prefixes {g_lane[0].u_lane g_lane[1].u_lane}

# Pins
# Every pin lies on the south edge on M5. Each lane's edge-buffer pins stand under that
# lane and the result-buffer pins under the middle, as shares of the die width, so that
# each group faces the channel of its SRAM pair in the spine. Each lane's port is a slice
# of these buses, given as name and bits a lane.
set pin_layer M5
set lane_buses {eb_ren 1 eb_raddr 7 eb_rdata 64 eb_word_valid 1 eb_word_slot 4 eb_room 9}
set lane_pin_span(0) {0.10 0.28}
set lane_pin_span(1) {0.72 0.90}
set result_pins {rb_wen rb_waddr* rb_wdata* beat_* rb_free_*}
set result_pin_span {0.42 0.58}

# Taps
set tap_distance 25

# Power grid
# M1 and M2 follow the rails, M5 straps run north to south and M6 straps east to west.
# The M6 straps are the tile's supply pins.
set grid_m5_width 0.12
set grid_m5_pitch 8.64
set grid_m6_width 0.288
set grid_m6_pitch 8.64

# Scan
set scan_chains 8

# Placement
set place_density 0.72
set min_route_layer M2
set max_route_layer M6

# Repair
set max_fanout 24
set setup_margin 0.0

# Timing corners from the clock tree on
set timing_corners {SS FF}

# Clock tree
# Clock wires are timed as M5, and the tree may use M4 to M6.
set clock_min_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20

# Repair after the tree
# Setup keeps a margin for the routed wires. The hold margin covers the few picoseconds
# by which the top's flat timing reads hold inside a tile worse than the tile alone.
set clock_setup_margin 10.0
set hold_margin 10.0

# Routing
# M1 carries only the cells' own pins. Signals and the tree route on M2 to M6, and
# each layer keeps a quarter of its tracks back from the global route.
set route_adjustment 0.0
set route_setup_margin 5.0
set route_iterations 64
set route_seed 42

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Reports
set picture_width 560
