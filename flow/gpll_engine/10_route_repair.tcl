# Top timing on extracted wires

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
flow_open_stage 9_detail_route $timing_corners

# Extract the routed wires, faults and all
# The top's route still has violations, shorts among them, so the extraction keeps
# what it finds rather than stopping, and no repair is made on these wires.
set extract_options {}
flow_hook extract
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/routed.spef
read_spef $results/routed.spef
puts "flow: routed setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

flow_save 10_route_repair
file copy -force $results/route_drc.rpt $results/route_repair_drc.rpt
puts "flow: router violations [flow_router_violations $results/route_repair_drc.rpt]"
