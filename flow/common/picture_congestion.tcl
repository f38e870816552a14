# Global-route congestion picture

source [file dirname [info script]]/kit.tcl
set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
source $::env(FLOW_SETTINGS)

# Read the routed layout and its gcell grid
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]

# Take the router's grid lines
set channel [open $results/congestion_grid.txt r]
set lines_x [lrange [gets $channel] 1 end]
set lines_y [lrange [gets $channel] 1 end]
$grid resetGrid
foreach line_x $lines_x {
  $grid addGridPatternX $line_x 1 0
}
foreach line_y $lines_y {
  $grid addGridPatternY $line_y 1 0
}

# Give the gcells within a grid span, from the first line at or past low to the last
# gcell that ends at or before high
proc gcell_span {lines low high} {
  set first [llength $lines]
  set last -1
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[lindex $lines $i] >= $low && $first > $i} {
      set first $i
    }
    if {[lindex $lines [expr {$i + 1}]] <= $high} {
      set last $i
    }
  }
  return [list $first $last]
}

# Leave out the gcells that lie wholly under a macro
# The router counts a macro's obstruction as used tracks, so the tiles and SRAMs would
# read full on every layer that they block and hide the spine's own congestion.
set columns [llength $lines_x]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [gcell_span $lines_x [$box xMin] [$box xMax]] first_x last_x
  lassign [gcell_span $lines_y [$box yMin] [$box yMax]] first_y last_y
  for {set y $first_y} {$y <= $last_y} {incr y} {
    if {![info exists under_macro($y)]} {
      set under_macro($y) [lrepeat $columns 0]
    }
    for {set x $first_x} {$x <= $last_x} {incr x} {
      lset under_macro($y) $x 1
    }
  }
}

# Take the router's capacity and usage of every gcell and layer into the grid
# The GUI's routing heat map shows usage over capacity of each gcell, summed over the
# layers of each direction, and the larger of the two directions.
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "layer"} {
    set layer [$tech findLayer [lindex $line 1]]
    set y 0
    continue
  }
  set x 0
  foreach {capacity usage} $line {
    if {![info exists under_macro($y)] || ![lindex $under_macro($y) $x]} {
      $grid setCapacity $layer $x $y $capacity
      $grid setUsage $layer $x $y $usage
    }
    incr x
  }
  incr y
}
close $channel

# Scale the map from 0 to congestion_max percent
# Parts of the tile ask for more than the stored capacity, so the scale runs past
# 100 % to keep them apart from the merely full ones.
set congestion_max 150
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax $congestion_max
gui::set_heatmap Routing ShowLegend 1

# Leave a column east of the die for the scale and title
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set legend_px 260
set micron_per_px [expr {($x1 - $x0) / $picture_width}]
set legend_x [expr {$x1 + 12 * $micron_per_px}]
set line_um [expr {24 * $micron_per_px}]
set y [expr {$y0 + 3 * $line_um}]
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "$design, global route"
set y [expr {$y - $line_um}]
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "usage / capacity per gcell"

# Draw the map over the macros alone
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Pins" visible false
save_image -area [list $x0 $y0 [expr {$x1 + $legend_px * $micron_per_px}] $y1] \
  -width [expr {$picture_width + $legend_px}] \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(FLOW_PICTURE)
puts "flow: picture $::env(FLOW_PICTURE)"
