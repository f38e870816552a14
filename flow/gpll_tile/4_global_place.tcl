# Tile global placement and scan stitching

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_open_stage 3_scan_swap

# Place for wire length and timing
# The floorplan placed the pins by a trial placement without the fences. They are
# placed again within their groups once the cells stand in their fences, and the cells
# follow them.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_placement -timing_driven -routability_driven -density $place_density
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude top:* -exclude left:* -exclude right:*
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
# Chains are cut west to east with equal flop counts, and chain k takes scan_in[k] and
# scan_out[k], whose pins stand at the south end of its strip.
set block [ord::get_db_block]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set chain 0
foreach group [scan_partition [scan_flops] $scan_chains] {
  set ordered [scan_order $group $band]
  scan_link $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $ordered {}
  lappend chains [list $chain [llength $ordered]]
  puts "flow: chain $chain holds [llength $ordered] flops"
  incr chain
}
scan_report $results/scan_chains.txt $chains

flow_save 4_global_place
