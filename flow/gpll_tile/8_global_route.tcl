# Tile global route

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
flow_open_stage 7_clock_tree $timing_corners

# Route on the grid of gcells
# Every layer keeps a share of its tracks back for the detailed router. The route
# stops the flow where it leaves any gcell edge over its capacity.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion_route.rpt
estimate_parasitics -global_routing
puts "flow: on global routes setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Repair timing on the routed wires and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_route.rpt
estimate_parasitics -global_routing

# Check the antenna rules
# The kit's technology has no antenna rules, so the check is run to show that it
# finds nothing rather than to repair.
set rule_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rule_layers
  }
}
puts "flow: antenna rules on $rule_layers layers, [check_antennas] violations"

# Report the repaired timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/global_route_hold.rpt
set figures [flow_cell_figures]
lappend figures wns_ps [flow_slack max] tns_ps [flow_tns] hold_ps [flow_slack min]
flow_write_figures global_route_figures.txt $figures

write_guides $results/8_global_route.guide
flow_save 8_global_route
