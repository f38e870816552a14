# Top floorplan

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/regions.tcl
flow_open_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find an instance by its netlist name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Sum the top's own cell area with the scan swap's growth, and the SRAMs' area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $tile_master} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Derive the outline
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set core_width [expr {4 * $tile_width + 3 * $tile_channel}]
set spine_area [expr {$cell_area * $placed_growth / $spine_utilization + $macro_area}]
set row_height 0.27
set spine_height [expr {$row_height * ceil($spine_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $die_margin}]
puts [format "flow: top cells %.1f um2 with scan, SRAMs %.1f um2, tile %.3f x %.3f um" \
  $cell_area $macro_area $tile_width $tile_height]
puts [format "flow: spine %.2f um, die %.3f x %.3f um, aspect %.2f" \
  $spine_height $die_width $die_height [expr {$die_width / $die_height}]]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place a block at a lower left corner in um, with its orientation
proc place_block {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place the tiles
# North tiles stand upright with their pin edge on the spine. South tiles are mirrored
# about the x axis, so that their pin edge faces the spine too.
set south_y $die_margin
set spine_bottom [expr {$die_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set column 0
foreach pair $tile_columns {
  lassign $pair north south
  set x($column) [expr {$die_margin + $column * ($tile_width + $tile_channel)}]
  place_block [find_inst $north] $x($column) $spine_top R0
  place_block [find_inst $south] $x($column) $south_y MX
  incr column
}

# Keep rows in the spine only
# Rows beside the tiles would lie in the channels and margins, too short for taps, and
# these carry only wires.
set spine_low [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  }
}

# Find the middle of a tile pin group, in the tile's own x
proc pin_group_x {bus first last} {
  global tile dbu
  set sum 0.0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set mterm [$tile findMTerm "$bus\[$bit\]"]
    if {$mterm eq "NULL"} {
      error "the tile has no pin $bus\[$bit\]"
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / ($last - $first + 1) / $dbu}]
}

# Place the SRAM pairs under their tile pin groups
# A pair that would leave the core is moved in along the spine. Macros stand unrotated with the long side north to south, in the middle of the spine.
# Their bottom sits on the M4 track pitch, so that the pins land on tracks.
set sram [$db findMaster fakeregfile_128x64]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_y [expr {0.048 * round(($spine_bottom + ($spine_height - $sram_height) / 2.0) / 0.048)}]
set core_left $die_margin
set core_right [expr {$die_width - $die_margin}]
set column 0
foreach pair $tile_columns {
  lassign $pair north south
  regexp {g_tile\[(\d+)\]} $north -> north_index
  regexp {g_tile\[(\d+)\]} $south -> south_index
  foreach {name bus first last pattern} $sram_pairs {
    set center [expr {$x($column) + [pin_group_x $bus $first $last]}]
    set center [expr {max($center, $core_left + $sram_width + $pair_channel / 2.0)}]
    set center [expr {min($center, $core_right - $sram_width - $pair_channel / 2.0)}]
    set west_x [expr {0.054 * ceil(($center - $pair_channel / 2.0 - $sram_width) / 0.054)}]
    set east_x [expr {0.054 * floor(($center + $pair_channel / 2.0) / 0.054)}]
    if {[info exists pair_right] && $west_x < $pair_right} {
      error [format "the %s pair of column %d overlaps its west neighbour" $name $column]
    }
    set pair_right [expr {$east_x + $sram_width}]
    place_block [find_inst [string map [list %t $north_index] $pattern]] $west_x $sram_y MY
    place_block [find_inst [string map [list %t $south_index] $pattern]] $east_x [expr {$sram_y + $pair_pin_offset}] R0
    lappend pair_spans [list $west_x [expr {$east_x + $sram_width}]]
    puts [format "flow: column %d %s pair at x %.2f, channel %.2f um" $column $name $center $pair_channel]
  }
  incr column
}

# Find the band's gaps between the pairs
set band_low [expr {$sram_y - $macro_halo}]
set band_high [expr {$sram_y + $pair_pin_offset + $sram_height + $macro_halo}]
set band_gaps {}
set gap_left $core_left
foreach span [lsort -real -index 0 $pair_spans] {
  lassign $span pair_left pair_right
  lappend band_gaps [list $gap_left [expr {$pair_left - $macro_halo}]]
  set gap_left [expr {$pair_right + $macro_halo}]
}
lappend band_gaps [list $gap_left $core_right]

# Put the pins on their edges
# West and east pins stay within the spine but off the SRAM band, where the macros
# close M1 to M4 next to the edge. South pins stand under the middle of the die. The
# ingress and egress buses need every track of what is left of the spine's edges, so
# pins may stand on neighbouring tracks.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [port_names $east_pins] \
  -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]
lassign $south_pin_span low high
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region [format "bottom:%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]]
set band [format "%.3f-%.3f" $band_low $band_high]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude left:$band -exclude right:$band

# Place the taps, keeping clear of the blocks
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Take the rows out of the band's gaps
# Between two pairs the macros turn their backs to each other and close M1 to M4 on
# both sides, so a cell there reaches out on M5 and M6 alone. The router found more
# nets than tracks in these gaps (engine-20), so they carry wires only. Their rows go,
# with the taps that stand on them.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  if {$row_low < $band_low - 0.01 || $row_high > $band_high + 0.01} {
    continue
  }
  set row_left [expr {[$box xMin] / double($dbu)}]
  set row_right [expr {[$box xMax] / double($dbu)}]
  foreach gap $band_gaps {
    lassign $gap gap_left gap_right
    if {$row_left >= $gap_left - 0.5 && $row_right <= $gap_right + 0.5} {
      set kept {}
      foreach inst $taps {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
          odb::dbInst_destroy $inst
        } else {
          lappend kept $inst
        }
      }
      set taps $kept
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "flow: $removed_rows rows taken out of the band's gaps"

flow_save 1_floorplan
