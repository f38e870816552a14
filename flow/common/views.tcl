# Hand-off views of one level at one corner

source [file dirname [info script]]/open.tcl
source $::env(FLOW_SETTINGS)
set views $results/views
file mkdir $views

# Read the routed level with one corner's libraries
# The timing model must not count the port drivers into its arcs, so the constraints are
# read without set_driving_cell.
flow_read_views
read_db $results/11_finish.odb
set ::clock_tree_built 1
set source [open $::env(FLOW_SDC) r]
set target [open $views/model_$kit_corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $views/model_$kit_corner.sdc
set_propagated_clock [all_clocks]
kit_set_rc

# Extract the routed wires
set extract_options {}
flow_hook extract
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $views/${design}_$kit_corner.spef
read_spef $views/${design}_$kit_corner.spef
puts "flow: wrote $views/${design}_$kit_corner.spef"

# Write the timing model of a block that the level above places
if {[info exists ::env(FLOW_TIMING_MODEL)] && $::env(FLOW_TIMING_MODEL)} {
  write_timing_model -library_name ${design}_$kit_corner $views/${design}_$kit_corner.lib
  puts "flow: wrote $views/${design}_$kit_corner.lib"
}

# Write the abstract and the physical netlist once, in the slow corner's session
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "flow: wrote $views/$design.lef"
  write_verilog -include_pwr_gnd $views/${design}_physical.v
  puts "flow: wrote $views/${design}_physical.v"
}
