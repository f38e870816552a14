# Layout picture

source [file dirname [info script]]/kit.tcl
set results $::env(FLOW_RESULTS)
set design $::env(FLOW_DESIGN)

# Read the placed layout
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $results/6_detail_place.def

# Draw cells and the grid, without routing tracks
save_image -width 1200 $results/$design.png
puts "flow: picture $results/$design.png"
