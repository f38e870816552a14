# Layout picture

source [file dirname [info script]]/kit.tcl
set results $::env(FLOW_RESULTS)
set design $::env(FLOW_DESIGN)
source $::env(FLOW_SETTINGS)

# Read the layout
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_PICTURE_DEF)

# Draw a placed layout under its placement density, a routed one with its wires
# The supply grid is left out in both, since it would hide everything under it.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
if {$::env(FLOW_PICTURE_KIND) eq "placed"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $picture_width {*}$options $::env(FLOW_PICTURE)
puts "flow: picture $::env(FLOW_PICTURE)"
