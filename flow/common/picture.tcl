# Layout picture

source [file dirname [info script]]/kit.tcl
set results $::env(FLOW_RESULTS)
set design $::env(FLOW_DESIGN)
source $::env(FLOW_SETTINGS)

# Read the placed layout
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $results/6_detail_place.def

# Draw the cells, blocks and pins under the placement density, without the supply grid
save_image -width $picture_width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} $results/$design.png
puts "flow: picture $results/$design.png"
