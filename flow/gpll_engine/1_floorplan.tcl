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
# The spine holds a row of SRAMs on their sides along each tile edge, sram_gap from it,
# and the logic between the rows, sized from the top's own cells at spine_utilization.
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set sram [$db findMaster fakeregfile_128x64]
set sram_length [expr {[$sram getHeight] / double($dbu)}]
set sram_depth [expr {[$sram getWidth] / double($dbu)}]
set core_width [expr {4 * $tile_width + 3 * $tile_channel}]
set row_height 0.27
set strip [expr {$row_height * ceil(($sram_gap + $sram_depth + $macro_halo) / $row_height)}]
set logic_area [expr {$cell_area * $placed_growth / $spine_utilization}]
set logic_height [expr {$row_height * ceil($logic_area / $core_width / $row_height)}]
set spine_height [expr {$logic_height + 2 * $strip}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $die_margin}]
puts [format "flow: top cells %.1f um2 with scan, SRAMs %.1f um2, tile %.3f x %.3f um" \
  $cell_area $macro_area $tile_width $tile_height]
puts [format "flow: spine %.2f um with SRAM rows of %.2f um, die %.3f x %.3f um, aspect %.2f" \
  $spine_height $strip $die_width $die_height [expr {$die_width / $die_height}]]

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

# Keep rows in the spine's logic only
# Rows beside the tiles would lie in the channels and margins, too short for taps, and
# these carry only wires. The SRAM rows and their gaps to the tiles carry wires only too.
set logic_low [expr {$spine_bottom + $strip}]
set logic_high [expr {$spine_top - $strip}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($logic_low * $dbu) || [$box yMax] > round($logic_high * $dbu)} {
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

# Place each tile's SRAMs under their tile pin groups
# Each SRAM is centred under its group, then pushed apart to sram_spacing and kept
# within the tile's width and half of each channel beside it. South SRAMs are turned
# with their pins down (MXR90) and north SRAMs with their pins up (R270), both with bit
# 0 to the west, as on the tiles. Their pins then stand at x = 0.060 + 0.144 k from the
# macro's west edge, so that a west edge on the 0.048 um grid puts every pin on an M5
# track, and their y on the M4 tracks.
set core_left $die_margin
set core_right [expr {$die_width - $die_margin}]
set south_sram_y [expr {0.048 * ceil(($spine_bottom + $sram_gap) / 0.048)}]
set north_sram_y [expr {0.048 * floor(($spine_top - $sram_gap - $sram_depth - 0.016) / 0.048) + 0.016}]
set column 0
foreach pair $tile_columns {
  set low [expr {max($core_left, $x($column) - $tile_channel / 2.0 + $sram_spacing / 2.0)}]
  set high [expr {min($core_right, $x($column) + $tile_width + $tile_channel / 2.0 - $sram_spacing / 2.0)}]
  foreach name $pair side {north south} {
    regexp {g_tile\[(\d+)\]} $name -> index
    set wests {}
    foreach {buffer bus first last pattern} $sram_buffers {
      set center [expr {$x($column) + [pin_group_x $bus $first $last]}]
      lappend wests [list [expr {$center - $sram_length / 2.0}] $pattern]
    }
    set wests [lsort -real -index 0 $wests]
    set previous -1e9
    set pushed {}
    foreach entry $wests {
      lassign $entry west pattern
      set west [expr {max($west, $previous + $sram_length + $sram_spacing, $low)}]
      lappend pushed [list $west $pattern]
      set previous $west
    }
    set next 1e9
    set placed {}
    foreach entry [lreverse $pushed] {
      lassign $entry west pattern
      set west [expr {min($west, $next - $sram_length - $sram_spacing, $high - $sram_length)}]
      if {$west < $low} {
        error [format "the SRAMs of %s do not fit under it" $name]
      }
      set west [expr {0.048 * floor($west / 0.048)}]
      set inst [find_inst [string map [list %t $index] $pattern]]
      if {$side eq "south"} {
        place_block $inst $west $south_sram_y MXR90
      } else {
        place_block $inst $west $north_sram_y R270
      }
      lappend placed [format "%.2f" $west]
      set next $west
    }
    puts [format "flow: %s SRAMs at x %s" $name [join [lreverse $placed] ", "]]
  }
  incr column
}

# Put the pins on their edges
# West and east pins stay within the spine's logic, off the SRAM rows, where the macros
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
  -region [format "left:%.3f-%.3f" $logic_low $logic_high]
set_io_pin_constraint -pin_names [port_names $east_pins] \
  -region [format "right:%.3f-%.3f" $logic_low $logic_high]
lassign $south_pin_span low high
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region [format "bottom:%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -exclude top:*

# Place the taps, keeping clear of the blocks
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

flow_save 1_floorplan
