# Floorplan and scan check

source [file dirname [info script]]/common/kit.tcl
set design $::env(CHECK_DESIGN)
source $::env(CHECK_SETTINGS)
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

# Report a verdict that an open item may hold
# A miss that the open items list under its key is printed and not counted.
proc verdict_open {ok text key} {
  if {!$ok && [info exists ::env(CHECK_OPEN_ITEMS)]} {
    set channel [open $::env(CHECK_OPEN_ITEMS) r]
    set keys [lmap line [split [read $channel] "\n"] {lindex $line 0}]
    close $channel
    if {$key in $keys} {
      puts "check: open  $text, open item $key"
      return
    }
  }
  verdict $ok $text
}

# Read the placed layout
kit_read_lefs
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
  read_lef $::env(CHECK_BLOCK_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the layout holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $design from $::env(CHECK_DEF)"

# Give a box's centre or edges in um
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Find the layers and edge of a port's pins
proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}
proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 99
}

# Check the routing layers against the specification's top layers for signals and supplies
proc check_layers {signal_layer supply_layer} {
  global block max_route_layer
  verdict [expr {[layer_number $max_route_layer] <= [layer_number $signal_layer]}] \
    "routing layers of the flow end at $max_route_layer (limit $signal_layer)"
  set signal 0
  set supply 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL"} {
          set supply [expr {max($supply, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        set supply [expr {max($supply, [layer_number $layer])}]
      } else {
        set signal [expr {max($signal, [layer_number $layer])}]
      }
    }
  }
  verdict [expr {$signal <= [layer_number $signal_layer]}] "signal pins reach M$signal (limit $signal_layer)"
  verdict [expr {$supply > 0 && $supply <= [layer_number $supply_layer]}] \
    [expr {$supply > 0 ? "grid and supply pins reach M$supply (limit $supply_layer)" : "no supply grid or pins"}]
}

# Sum the placed standard cell area over the core
proc utilization {} {
  global block core dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Trace the scan chains from the layout's connectivity
# A chain runs from scan_in[k] through SI and QN pins, and buffers or inverters between
# them, to scan_out[k]. At a block's scan_in[j] it takes the block's own chain j, whose
# length comes from the block's check.
proc scan_next {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen [$current getId]] >= 0} {
      continue
    }
    lappend seen [$current getId]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc trace_chain {index block_chains} {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      puts "check: chain $index forks or stops after $length flops ([llength $next] successors)"
      return -1
    }
    set step [lindex $next 0]
    switch [lindex $step 0] {
      port {
        if {[lindex $step 1] ne "scan_out\[$index\]"} {
          puts "check: chain $index ends on [lindex $step 1]"
          return -1
        }
        return $length
      }
      flop {
        incr length
        set net [[[lindex $step 1] findITerm QN] getNet]
      }
      block {
        set inst [lindex $step 1]
        regexp {\[(\d+)\]} [lindex $step 2] -> inner
        if {![dict exists $block_chains $inner]} {
          puts "check: chain $index enters [$inst getName] whose chain $inner is unknown"
          return -1
        }
        incr length [dict get $block_chains $inner]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      puts "check: chain $index stops after $length flops"
      return -1
    }
  }
}
proc check_chains {count block_chains} {
  global results_file
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lengths [trace_chain $index $block_chains]
  }
  puts "check: chain lengths $lengths"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$shortest > 0}] "$count chains run from scan_in to scan_out"
  if {$shortest > 0} {
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    verdict [expr {$spread <= 10.0}] [format "chains balanced within %.1f %% (limit 10 %%)" $spread]
  }
  return $lengths
}

# Follow scan_en through its buffer tree to every test enable
# Every scan flop's SE, every clock gate's SE and every block's scan_en must hang on the
# tree, behind an even number of inverters. The largest fanout in it is reported.
proc check_scan_enable {} {
  global block
  set expected 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      incr expected
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
      incr expected
    }
  }
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "scan_en drives the test enables"
    return
  }
  set reached 0
  set inverted 0
  set widest 0
  set frontier [list [list [$bterm getNet] 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net parity
    set frontier [lrange $frontier 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] $next]
          }
        }
      } elseif {$pin eq "SE" || $pin eq "scan_en"} {
        if {$parity} {
          incr inverted
        } else {
          incr reached
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict [expr {$expected > 0 && $reached == $expected && $inverted == 0}] \
    "scan_en reaches $reached of $expected test enables through buffers and inverter pairs ($inverted inverted), fanout $widest at most"
}

# Find the centre of the cells under a name prefix
proc centroid {prefix} {
  global block
  set count 0
  set sum 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
      set box [$inst getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [um [expr {$sum / $count}]]
}

# Check one group of ports against an edge and a span of it
proc check_port_group {label patterns edge low high} {
  global block die
  set count 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr count
    set box [pin_box $bterm]
    if {$edge eq "south" || $edge eq "north"} {
      set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[pin_edge $bterm] ne $edge || $position < $low || $position > $high} {
      lappend misplaced $name
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0}] [format "%s: %d pins on the %s edge within %.1f to %.1f um%s" \
    $label $count $edge $low $high [expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]]
}

# Check the tile
proc check_tile {} {
  global block die lane_buses lane_pin_span result_pins result_pin_span scan_chains
  global regfile_prefixes lane_prefixes
  set die_width [um [$die dx]]

  # Utilization, 72 % at freeze
  set used [utilization]
  verdict_open [expr {abs($used - 72.0) <= 2.0}] [format "utilization %.1f %% (target 72 %%, within 2 points)" $used] \
    tile_utilization

  # Every signal pin on the south edge on M4 or M5, supply pins on M6
  set wrong {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set layers [pin_layers $bterm]
    if {$supply} {
      if {$layers ne "M6"} {
        lappend wrong [$bterm getName]
      }
    } elseif {[pin_edge $bterm] ne "south" || [llength [lsearch -all -inline -not -regexp $layers {^M[45]$}]] > 0} {
      lappend wrong [$bterm getName]
    }
  }
  verdict [expr {[llength $wrong] == 0}] "signal pins on the south edge on M4 or M5, supply pins on M6[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"

  # Lane and result pins under their parts
  foreach lane {0 1} {
    set patterns {}
    foreach {bus bits} $lane_buses {
      for {set bit [expr {$lane * $bits}]} {$bit < ($lane + 1) * $bits} {incr bit} {
        lappend patterns "$bus\\\[$bit\\\]"
      }
    }
    lassign $lane_pin_span($lane) low high
    check_port_group "lane $lane edge-buffer pins" $patterns south [expr {$low * $die_width}] [expr {$high * $die_width}]
  }
  lassign $result_pin_span low high
  check_port_group "result-buffer pins" $result_pins south [expr {$low * $die_width}] [expr {$high * $die_width}]
  check_port_group "clock pin" clk south [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}]

  # Register file between the lanes
  set west [centroid [lindex $lane_prefixes 0]]
  set middle [centroid [lindex $regfile_prefixes 0]]
  set east [centroid [lindex $lane_prefixes 1]]
  if {$west eq "" || $middle eq "" || $east eq ""} {
    verdict 0 "lanes and register file found by name"
  } else {
    verdict [expr {$west < $middle && $middle < $east}] \
      [format "register file (x %.1f um) between lane 0 (%.1f) and lane 1 (%.1f)" $middle $west $east]
  }

  # Layers and chains
  check_layers M6 M6
  check_scan_enable
  return [check_chains $scan_chains {}]
}

# Check the top
proc check_engine {} {
  global block die dbu tile_master tile_columns macro_halo west_pins east_pins south_pins
  global south_pin_span scan_chains
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]

  # Outline of 2:1 within 5 %
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {abs($aspect - 2.0) <= 0.1}] [format "outline %.1f x %.1f um, aspect %.2f (2:1 within 5 %%)" \
    $die_width $die_height $aspect]

  # Macro orientation: SRAMs on their sides with pins towards their tiles, north tiles
  # upright, south tiles mirrored
  set wrong {}
  set srams 0
  set tiles {}
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    if {[$master getName] eq $tile_master} {
      set box [$inst getBBox]
      set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
      if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
        lappend wrong [$inst getName]
      }
      lappend tiles $inst
    } else {
      incr srams
      set box [$inst getBBox]
      set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
      if {($north && $orient ne "R270") || (!$north && $orient ne "MXR90")} {
        lappend wrong [$inst getName]
      }
    }
  }
  verdict [expr {[llength $wrong] == 0 && $srams == 24 && [llength $tiles] == 8}] \
    "24 SRAMs in R270 north and MXR90 south, 8 tiles in R0 north and MX south[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"

  # Channels between the tiles of a row, 10 um at most
  set widest 0.0
  set rows {}
  foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap [um [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        set widest 1e9
      }
    }
  }
  verdict [expr {[dict size $rows] == 2 && $widest <= 10.0}] [format "two rows of tiles, channels %.3f um at most (limit 10)" $widest]

  # Halos: no standard cell within a macro's halo or on a tile
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {[[$inst getMaster] getName] eq $tile_master ? 0 : $halo}]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep $boxes {
      lassign $keep x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] "no cell within the macro halos of $macro_halo um or on a tile ($intruders found)"

  # Pins on their sides
  set north_bottom $die_height
  set south_top 0.0
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    } else {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
    }
  }
  check_port_group "west pins within the spine" $west_pins west $south_top $north_bottom
  check_port_group "east pins within the spine" $east_pins east $south_top $north_bottom
  lassign $south_pin_span low high
  check_port_group "south pins in the middle" $south_pins south [expr {$low * $die_width}] [expr {$high * $die_width}]

  # Layers and chains through the tiles
  check_layers M7 M9
  check_scan_enable
  set tile_chains {}
  if {[info exists ::env(CHECK_BLOCK_CHAINS)]} {
    set channel [open $::env(CHECK_BLOCK_CHAINS) r]
    foreach line [split [string trim [read $channel]] "\n"] {
      dict set tile_chains [lindex $line 0] [lindex $line 1]
    }
    close $channel
  }
  return [check_chains $scan_chains $tile_chains]
}

# Run the level's checks
switch $design {
  gpll_tile {
    set lengths [check_tile]
  }
  gpll_engine {
    set lengths [check_engine]
  }
  default {
    error "no floorplan check for $design"
  }
}

# Hand the chain lengths to the level above
if {[info exists ::env(CHECK_CHAINS_OUT)] && $failures == 0} {
  set channel [open $::env(CHECK_CHAINS_OUT) w]
  set index 0
  foreach length $lengths {
    puts $channel "$index $length"
    incr index
  }
  close $channel
}
if {$failures > 0} {
  puts "check: $design FAILED $failures checks"
  exit 1
}
puts "check: $design passed"
