# Top placement repair

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
flow_open_stage 4_global_place

# Buffer the ports and fix slew, load and fanout
# scan_en reaches every flop, so the fanout bound builds its buffer tree here.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

flow_save 5_repair
