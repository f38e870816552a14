# Block views for the level above

source [file dirname [info script]]/open.tcl
source $::env(FLOW_SETTINGS)
set views $results/views
file mkdir $views

# Read the routed block with one corner's libraries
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
flow_extract $views/${design}_$kit_corner.spef

# Write the timing model and, once, the abstract
write_timing_model -library_name ${design}_$kit_corner $views/${design}_$kit_corner.lib
puts "flow: wrote $views/${design}_$kit_corner.lib"
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "flow: wrote $views/$design.lef"
}
