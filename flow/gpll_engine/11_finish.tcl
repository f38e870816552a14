# Top fill and final views

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clocks.tcl
set ::clock_tree_built 1

# Report against the constraints as sign-off reads them
unset -nocomplain macro_hold_ports
flow_open_stage 10_route_eco $timing_corners

# Remove drivers that nothing reads
# Stitching took the scan outputs off the tie cells and port buffers that synthesis
# put there. Those cells still drive nets of the ports' names, which a netlist reads
# as a second driver on the port. They go, wires and all, before the fill.
set block [ord::get_db_block]
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr dropped
  }
}
puts "flow: removed $dropped drivers without loads"

# Fill the gaps in the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the final layout before extraction
flow_save 11_finish
write_def $results/$design.def
flow_save_netlist $design.v

# Extract and report the routed timing
set extract_options {}
flow_hook extract
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/$design.spef
read_spef $results/$design.spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/routed_drv.rpt
report_clock_skew > $results/routed_clock_skew.rpt
set figures [flow_cell_figures]
lappend figures wns_ps [flow_slack max] tns_ps [flow_tns] hold_ps [flow_slack min]
lappend figures router_violations [flow_router_violations $results/route_repair_drc.rpt]
lappend figures {*}[clock_report clk $results/routed_clock_arrival.rpt]
flow_write_figures routed_figures.txt $figures
