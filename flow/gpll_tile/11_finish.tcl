# Tile fill and final views

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clocks.tcl
set ::clock_tree_built 1
flow_open_stage 10_route_repair $timing_corners

# Fill the gaps in the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the final layout before extraction
flow_save 11_finish
write_def $results/$design.def
flow_save_netlist $design.v

# Extract and report the routed timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/$design.spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/routed_drv.rpt
report_clock_skew > $results/routed_clock_skew.rpt
set figures [flow_cell_figures]
lappend figures wns_ps [flow_slack max] tns_ps [flow_tns] hold_ps [flow_slack min]
lappend figures {*}[clock_report clk $results/routed_clock_arrival.rpt]
flow_write_figures routed_figures.txt $figures
