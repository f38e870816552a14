# Tile clock tree

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clocks.tcl
flow_open_stage 6_detail_place $timing_corners

# Build the tree from the clock pin
# The tree is balanced through the register file's clock gates, so that each gated
# entry is clocked with the free flops around it.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
estimate_parasitics -placement
set clock_tree_options {}
flow_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# Read the constraints again against the built tree
# The port delays now count from the register nearest the clock's mean arrival.
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement
puts "flow: after the tree setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Repair setup and hold at both corners
# The second setup pass can undo a few hold repairs, so hold has the last pass.
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repaired timing
report_clock_skew > $results/clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/clock_tree_hold.rpt
set figures [flow_cell_figures]
lappend figures wns_ps [flow_slack max] tns_ps [flow_tns] hold_ps [flow_slack min]
lappend figures {*}[clock_report clk $results/clock_arrival.rpt]
flow_write_figures clock_tree_figures.txt $figures

flow_save 7_clock_tree
