# Routed tile and top outline figures

source [file dirname [info script]]/../common/kit.tcl
set failures 0

# Report one verdict
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Read one routed level
proc read_level {design def} {
  if {![file exists $def]} {
    error "missing layout $def"
  }
  read_def $def
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$def holds [$block getName], not $design"
  }
  puts "check: $design from $def"
  return $block
}

kit_read_lefs
read_lef $::env(CHECK_BLOCK_LEF)

# Measure the tile's utilization
# Cell area counts every standard cell but taps, fill and decap. The specification
# prices the engine by die area, so a tile below its target misses it and one above
# does not.
set target $::env(CHECK_UTILIZATION)
set block [read_level gpll_tile $::env(CHECK_TILE_DEF)]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
if {$cells == 0 || $core_area == 0} {
  error "the tile holds no cells or no core"
}
set utilization [expr {100.0 * $area / $core_area}]
verdict [expr {$utilization >= $target}] [format "tile utilization %.1f %% (%.1f of %.1f um2, %d cells), target %s %%" \
  $utilization [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $cells $target]
odb::dbChip_destroy [[ord::get_db] getChip]

# Measure the top's outline
# The outline's ratio follows the tile's size and the spine's height, which move with
# each netlist, so about 2:1 is taken as within the stated tolerance of 2.
set block [read_level gpll_engine $::env(CHECK_TOP_DEF)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
set tolerance $::env(CHECK_ASPECT_TOLERANCE)
verdict [expr {abs($aspect - 2.0) <= $tolerance}] \
  [format "top outline %.3f x %.3f um, aspect %.3f (2 within %s)" $width $height $aspect $tolerance]

# Find the tiles and group them into rows
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHECK_BLOCK)} {
    lappend tiles $inst
  }
}
verdict [expr {[llength $tiles] == 8}] "[llength $tiles] tiles in the top (8 planned)"
set rows {}
foreach inst $tiles {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [string map {\\ ""} [$inst getName]]]
}
verdict [expr {[dict size $rows] == 2}] "tiles in [dict size $rows] rows (2 planned)"

# Measure each channel between neighbouring tiles of a row
# A plain channel holds no logic cell, only wires and the row's taps, fill and decap.
set limit $::env(CHECK_CHANNEL_LIMIT)
dict for {bottom spans} $rows {
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] west_low west_high west_top west_name
    lassign [lindex $spans $index] east_low east_high east_top east_name
    set gap [expr {double($east_low - $west_high) / $dbu}]
    set top [expr {min($west_top, $east_top)}]
    set logic 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $west_high && [$box xMin] < $east_low && [$box yMax] > $bottom && [$box yMin] < $top} {
        incr logic
      }
    }
    verdict [expr {$gap >= 0 && $gap <= $limit && $logic == 0}] \
      [format "channel %s to %s %.3f um (limit %s), %d logic cells in it" $west_name $east_name $gap $limit $logic]
  }
}

if {$failures > 0} {
  puts "check: layout FAILED $failures checks"
  exit 1
}
puts "check: layout passed"
