# Tile flow settings

# Floorplan
# The core is sized from the netlist's cell area and the scan swap's growth at
# core_utilization, times placed_growth for taps and placement repair. The clock tree,
# hold and routed repair add about 5 % more, so the routed tile lands near 72 %, in a die
# under the outline's 7,500 um2.
set core_utilization 0.685
set placed_growth 1.045
set core_margin 0.54
set die_width_step 0.432

# The top's outline is about 2:1 with a spine of spine_height between two rows of four
# tiles and channels of channel_width, so a tile is wider than tall by
# spine_height / 2 - 1.5 * channel_width / 2. The spine's height is the one that keeps
# the top's die under its 106,000 um2 with these tiles.
set spine_height 83.0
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

# Fences within the band, by share of the core's width
# The packer gathers both lanes' results for the result pins in the middle of the
# edge. Left free, it settled under lane 0, and its wires to lane 1 crowded lane 0.
set band_fences {
  packer {u_packer} {0.25 0.75}
}

# Fence widths go by cell area times these weights
# The register file's read and write buses need more tracks a cell than the lanes, so
# its fence is given more room for the same cell area.
set fence_weights {lane_0 1.0 regfile 1.5 lane_1 1.0}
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
# The M6 straps are the tile's supply pins. The rails and the M5 straps carry most of
# the drop, and M5 is short of tracks, so the drop is held by the M6 pitch, which sets
# the length of M5 between feeds. Placement sees the straps at the wider pitch.
set grid_m5_width 0.12
set grid_m5_pitch 8.64
set grid_m6_width 0.288
set grid_m6_pitch 5.76
set grid_m6_placed_pitch 8.64

# Edge straps
# The core is not a whole number of pitches wide or tall, so the regular straps leave
# the rails at the west edge 6.5 um from their first VDD strap, those at the east edge
# 6.7 um from their last VSS strap, and the band along the pin edge, which draws the
# most, 4.3 um below its first VDD M6 strap. One strap of that net stands
# grid_edge_inset inside each of these edges, on an M5 track.
set grid_edge_inset 0.24

# Scan
set scan_chains 8

# Placement
set place_density 0.67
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

# Hold at the SRAM-facing outputs
# Sign-off asks 55 ps after the mean clock at FF, and the window at SS is narrow. The
# tree's estimate misplaces these registers by up to 20 ps, so the tree stage repairs
# them to less than sign-off and the routed repair, on real clocks and wires, to a
# little more.
set macro_hold_ports {rb_wen rb_waddr* rb_wdata* eb_ren* eb_raddr*}
set macro_hold_ps 50
set routed_macro_hold_ps 65

# Routing
# M1 carries only the cells' own pins. Signals and the tree route on M2 to M6, and the
# global route keeps a share of each layer's tracks back for the detailed router. The
# vertical layers M3 and M5 carry two thirds of the tile's wire, so they keep back
# less, and M2, which reaches the pins of the dense band, keeps back more.
set route_adjustments {M2 0.40 M3 0.15 M4 0.25 M5 0.15 M6 0.25}
set route_setup_margin 5.0
set routed_hold_margin 5.0
set route_iterations 64
set route_seed 42

# Fill
# Each threshold voltage has its own implant, so the gaps beside LVT and SLVT cells
# take fillers of their own kind.
set filler_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Reports
set picture_width 560
