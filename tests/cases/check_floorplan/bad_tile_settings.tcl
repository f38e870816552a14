# Settings of the bad tile case

# Floorplan and pins
set lane_buses {eb_rdata 64}
set lane_pin_span(0) {0.10 0.28}
set lane_pin_span(1) {0.72 0.90}
set result_pins {rb_wdata*}
set result_pin_span {0.42 0.58}
set regfile_prefixes {u_regfile}
set lane_prefixes {g_lane[0].u_lane g_lane[1].u_lane}

# Routing above the tile's top layer
set max_route_layer M7

# Two chains of one and three flops
set scan_chains 2
