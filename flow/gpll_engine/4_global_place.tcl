# Top global placement and scan stitching

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_open_stage 3_scan_swap

# Place for wire length and timing
# The floorplan placed the pins by a trial placement. They are placed again on their
# edges, beside the spine's logic, once the cells stand, and the cells follow them.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_low 1e9
set logic_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set logic_low [expr {min($logic_low, [$box yMin] / double($dbu))}]
  set logic_high [expr {max($logic_high, [$box yMax] / double($dbu))}]
}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set below [format "0-%.3f" $logic_low]
set above [format "%.3f-%.3f" $logic_high $die_top]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude left:$below -exclude left:$above -exclude right:$below -exclude right:$above
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
# The top's flops are cut west to east into chains of equal length, four to a tile
# column. Each chain also runs through four chains of one tile of that column, the north
# tile's for the first two and the south tile's for the last two, so that every chain
# holds the same count. The flops nearest each scan pin start and end the chains, so
# that the port paths stay short.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Gather ordered flops into runs that share a clock net, in the order first met
# Links between flops behind different clock gates cross the skew between their
# branches, which needed thousands of hold buffers on the collector's shift paths
# (engine-16 to engine-18), so each gate's flops follow each other.
proc clock_domains {flops} {
  set order {}
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![info exists members($key)]} {
      lappend order $key
    }
    lappend members($key) $flop
  }
  set domains {}
  foreach key $order {
    lappend domains $members($key)
  }
  return $domains
}
set per_column [expr {$scan_chains / [llength $tile_columns]}]
set pool [scan_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_take_nearest $pool "scan_in\[$chain\]"] head($chain) pool
  lassign [scan_take_nearest $pool "scan_out\[$chain\]"] tail($chain) pool
}
set chains {}
set chain 0
foreach group [scan_partition $pool $scan_chains] {
  set column [expr {$chain / $per_column}]
  set tile_name [lindex $tile_columns $column [expr {($chain % $per_column) / 2}]]
  set tile [$block findInst [string map {[ \\[ ] \\]} $tile_name]]
  if {$tile eq "NULL"} {
    set tile [$block findInst $tile_name]
  }
  set segments {}
  set first [expr {($chain % 2) * $tile_scan_chains / 2}]
  for {set inner $first} {$inner < $first + $tile_scan_chains / 2} {incr inner} {
    lappend segments [list [$tile findITerm "scan_in\[$inner\]"] [$tile findITerm "scan_out\[$inner\]"]]
  }
  set ordered {}
  foreach domain [clock_domains [scan_order $group $band]] {
    lappend ordered {*}$domain
  }

  # Open the chain next to the tile's scan pins
  # The tile's chains go in where the ordered flops pass closest to the tile's first
  # scan input and last scan output, so that the paths into and out of the tile stay
  # short. Sign-off times them at the functional clock.
  set entry [[lindex $segments 0 0] getBBox]
  set exit [[lindex $segments end 1] getBBox]
  set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
  set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2}]
  set exit_x [expr {([$exit xMin] + [$exit xMax]) / 2}]
  set exit_y [expr {([$exit yMin] + [$exit yMax]) / 2}]
  set split 0
  set best_distance -1
  for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
    lassign [lindex $ordered $index] inst x y
    lassign [lindex $ordered [expr {$index + 1}]] next_inst next_x next_y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y) + abs($next_x - $exit_x) + abs($next_y - $exit_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set split $index
      set best_distance $distance
    }
  }
  set leading [concat [list $head($chain)] [lrange $ordered 0 $split]]
  foreach flop [concat [lrange $ordered [expr {$split + 1}] end] [list $tail($chain)]] {
    set inst [lindex $flop 0]
    lappend segments [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  scan_link $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $leading $segments
  set own [expr {[llength $ordered] + 2}]
  lappend chains [list $chain $own $tile_name $first]
  puts "flow: chain $chain holds $own own flops and chains $first to [expr {$first + 3}] of $tile_name"
  incr chain
}
scan_report $results/scan_chains.txt $chains

flow_save 4_global_place
