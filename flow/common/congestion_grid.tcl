# Global-route congestion grid

source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)

# Read the routed stage
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_db $results/8_global_route.odb

# Write the grid lines, then capacity and usage of every gcell on every signal layer
# The router keeps both in the database's gcell grid, which a DEF does not carry, so the
# picture reads them from this file. Its grid can have more rows than the DEF's.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set tech [[ord::get_db] getTech]
set first [[$tech findLayer $min_route_layer] getRoutingLevel]
set last [[$tech findLayer $max_route_layer] getRoutingLevel]
set channel [open $results/congestion_grid.txt w]
puts $channel "x [$grid getGridX]"
puts $channel "y [$grid getGridY]"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $first || $level > $last} {
    continue
  }
  set name [$layer getName]
  set direction [$layer getDirection]
  puts $channel "layer $name $direction"
  for {set y 0} {$y < $rows} {incr y} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage [expr {int([$grid getUsage $layer $x $y])}]
      lappend line $capacity $usage
      lappend total($direction,$x,$y) $capacity $usage
    }
    puts $channel $line
  }
  puts "flow: congestion grid of $name written"
}
close $channel

# Report the gcells over capacity in either direction and the five worst
set ratios {}
foreach key [array names total] {
  set capacity 0
  set usage 0
  foreach {layer_capacity layer_usage} $total($key) {
    incr capacity $layer_capacity
    incr usage $layer_usage
  }
  if {$capacity > 0} {
    lappend ratios [list [expr {100.0 * $usage / $capacity}] {*}[split $key ,]]
  }
}
set over 0
foreach ratio $ratios {
  if {[lindex $ratio 0] > 100.0} {
    incr over
  }
}
puts "flow: $columns x $rows gcells, $over gcell directions over capacity"
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
foreach ratio [lrange [lsort -real -decreasing -index 0 $ratios] 0 4] {
  lassign $ratio percent direction x y
  puts [format "flow: %.0f %% %s at (%.1f, %.1f) um" $percent [string tolower $direction] \
    [expr {[lindex $lines_x $x] / double($dbu)}] [expr {[lindex $lines_y $y] / double($dbu)}]]
}
