# Constraints of one mode for the hand-off

source [file dirname [info script]]/open.tcl
source $::env(FLOW_SETTINGS)
set views $results/views
file mkdir $views

# Read the routed level and the mode's constraints, with the tree built
flow_read_views
read_db $results/11_finish.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

# Write them with every helper call resolved to plain commands
# The port delays then name their reference clock pin and need no script of the
# sign-off command to be read.
write_sdc -no_timestamp $views/$design.$::env(FLOW_MODE).sdc
puts "flow: wrote $views/$design.$::env(FLOW_MODE).sdc"
