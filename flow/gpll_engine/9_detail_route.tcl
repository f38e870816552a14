# Top detailed route

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
flow_open_stage 8_global_route $timing_corners
read_guides $results/8_global_route.guide

# Route on the tracks within the global route's guides
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_route_layer \
  -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

flow_save 9_detail_route

# Count the violations that the router left
# The flow goes on, and the routed check holds the count to the open items.
puts "flow: router violations [flow_router_violations $results/route_drc.rpt]"
