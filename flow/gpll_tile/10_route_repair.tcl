# Tile repair on extracted wires

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set macro_hold_ps $routed_macro_hold_ps
flow_open_stage 9_detail_route $timing_corners
read_guides $results/8_global_route.guide
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

# Time the routed tile on extracted wires
# The routed clock tree comes out faster than its estimate, which moves the port
# budgets and leaves hold misses at the outputs.
flow_extract $results/routed.spef
puts "flow: routed before repair setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Repair slews and loads, hold, then setup, and route the changed nets
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin 0.0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/route_repair_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_route_layer \
  -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

flow_save 10_route_repair

# Count the violations that the router left
puts "flow: router violations [flow_router_violations $results/route_repair_drc.rpt]"
