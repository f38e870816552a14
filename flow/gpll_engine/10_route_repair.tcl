# Top repair on extracted wires

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
flow_open_stage 9_detail_route $timing_corners
read_guides $results/8_global_route.guide
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

# Time the routed top on extracted wires
# Extraction keeps its result over any fault that the route left, so that the repair
# still sees the other nets' wires.
set extract_options {}
flow_hook extract
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/routed.spef
read_spef $results/routed.spef
puts "flow: routed before repair setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Repair slews and loads, hold, then setup, and route the changed nets
# The port registers are not moved again here. Moving 27 leaf buffers on the routed
# tree cost 49 ps of setup that repair did not win back (engine-30), and a trim that
# gave late branches stronger cells in place and early leaves delay buffers left them
# further from the mean (38.5 ps at SS against 35.9) and setup 8 ps worse (engine-39).
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin 0.0

# Give every input port a buffer again
# Setup repair may take out the buffer that stood after a port (seg_req_ready in
# engine-25), and sign-off asks one at each port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name $name -net_name ${name}_net
    puts "flow: port [$bterm getName] buffered again"
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $results/route_repair_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_route_layer \
  -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# List the nets whose own M1 wires run across one of their M1 pin bars
# A wire can cross a bar in two pieces that each end on it, so the pieces that overlap
# a bar are taken together.
proc crosses_bar {wires bar} {
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
  set horizontal [expr {$bar_x1 - $bar_x0 > $bar_y1 - $bar_y0}]
  set lows {}
  set highs {}
  foreach wire $wires {
    lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
    if {$wire_x1 <= $bar_x0 || $wire_x0 >= $bar_x1 || $wire_y1 <= $bar_y0 || $wire_y0 >= $bar_y1} {
      continue
    }
    if {$horizontal} {
      lappend lows $wire_y0
      lappend highs $wire_y1
    } else {
      lappend lows $wire_x0
      lappend highs $wire_x1
    }
  }
  if {[llength $lows] == 0} {
    return 0
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  if {$horizontal} {
    return [expr {$low < $bar_y0 && $high > $bar_y1}]
  }
  return [expr {$low < $bar_x0 && $high > $bar_x1}]
}
proc crossed_pin_nets {block} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set crossed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set wires {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {[llength $wires] == 0} {
      continue
    }
    set bars {}
    foreach iterm [$net getITerms] {
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M1"} {
            set rect [$box getBox]
            $transform apply $rect
            lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    foreach bar $bars {
      if {[crosses_bar $wires $bar]} {
        lappend crossed $net
        break
      }
    }
  }
  return $crossed
}

# Route again the nets that cross a pin bar on M1
# A wire across a cell's M1 pin bar widens the bar where it crosses. Where the cell has
# a V0 under that spot, the V0 no longer matches the M1 width (rule V0.M1.AUX.3), and
# the router does not see the V0s. Each round rips up those nets and routes them
# again. The second round keeps them off M1, because a few nets return to the same
# crossing while M1 is open to them.
set block [ord::get_db_block]
foreach bottom_layer {M1 M2} {
  set crossed [crossed_pin_nets $block]
  puts "flow: [llength $crossed] nets cross a pin bar on M1"
  if {[llength $crossed] == 0} {
    break
  }
  foreach net $crossed {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $results/route_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $max_route_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
}
puts "flow: [llength [crossed_pin_nets $block]] nets cross a pin bar on M1 after rerouting"

# Repack the M4 patches at facing SRAM pins
# The router's last faults lie at SRAM pins, where the M4 patches that give two
# neighbouring vias their minimum area grow towards each other (engine-29): a run of
# pins whose patches point east meets a run that points west, and the run that points
# west is forced where an offset via stands 0.096 um from the next pin. Taking up the
# named nets and routing them again held the count or left nets open (engine-29 to
# engine-39), so no net is routed again for these faults. Instead each pass reads the
# faults and the routed pins, and the script sram_patches.py writes, for each pair,
# candidate patches that repack a short window of pins round it so that each pin's M4
# keeps its minimum area and a gap from the next (engine-56, runs/route_engine.rst). Each
# candidate's routes replace the nets' own and the router's checker counts the markers
# on the whole layout. The first candidate that clears the pair's own markers without
# new ones stays, else the one that lowered the count most.
proc sram_patch_count {report} {
  set block [ord::get_db_block]
  set name sram_patch_check_[incr ::sram_patch_checks]
  drt::check_drc -output_file $report -marker_name $name
  set category [$block findMarkerCategory $name]
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $count
}
proc sram_patch_read {nets def} {
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  read_def -floorplan_initialize $def
}
proc sram_patch_pass {pairs best report} {
  set touched {}
  foreach pair $pairs {
    lassign $pair name own nets candidates original
    if {[llength [lmap net $nets {expr {[dict exists $touched $net] ? $net : [continue]}}]] > 0} {
      puts "flow: SRAM pin pair $name shares nets with a pair changed in this pass"
      continue
    }
    set kept ""
    set kept_count $best
    foreach candidate $candidates {
      sram_patch_read $nets $candidate
      set count [sram_patch_count $report]
      if {$count < $kept_count} {
        set kept $candidate
        set kept_count $count
      }
      if {$count <= $best - $own} {
        break
      }
    }
    if {$kept eq ""} {
      sram_patch_read $nets $original
      puts "flow: SRAM pin pair $name, none of [llength $candidates] candidates lowered the count"
      continue
    }
    if {$kept ne $candidate} {
      sram_patch_read $nets $kept
    }
    puts "flow: SRAM pin pair $name, [file tail $kept] kept, $best to $kept_count markers"
    set best $kept_count
    foreach net $nets {
      dict set touched $net 1
    }
  }
  return $best
}
proc sram_patch_passes {label} {
  global results
  set block [ord::get_db_block]
  set patch_dir $results/sram_patches/$label
  file delete -force $patch_dir
  file mkdir $patch_dir
  set markers [sram_patch_count $results/route_repair_drc.rpt]
  puts "flow: $markers router markers before the SRAM pin patches are repacked ($label)"
  for {set pass 1} {$pass <= 3 && $markers > 0} {incr pass} {
    write_def $patch_dir/routed_$pass.def
    exec $::env(FLOW_PYTHON) $::sram_patch_script $patch_dir/routed_$pass.def \
      $results/route_repair_drc.rpt $patch_dir/pass_$pass >@ stdout
    source $patch_dir/pass_$pass/pairs.tcl
    set before $markers
    set markers [sram_patch_pass $sram_patch_pairs $markers $patch_dir/check.rpt]
    sram_patch_count $results/route_repair_drc.rpt
    file delete $patch_dir/routed_$pass.def
    puts "flow: pass $pass of the SRAM pin patches, $before to $markers markers"
    if {$markers == $before} {
      break
    }
  }
  return $markers
}
set sram_patch_script [file dirname [info script]]/sram_patches.py
file delete -force $results/sram_patches
# Reading routes from a DEF sets the core area to the rows' bounding box; the
# floorplan's core area is put back once the passes end.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set markers [sram_patch_passes first]
$block setCoreArea [odb::Rect {*}$core_box]

# Free the centre tracks of SRAM pins whose vias stand beside them
# Each SRAM pin's centre lies on an M5 track, and its V4 via stands either on the pin
# or on the track beside it, with M4 joining them. A pin with an offset via fixes its
# M4 to one side: where an offset via to the east stands a few pins before one to the
# west, the pins between cannot fit their minimum-area M4 and the gaps (net20909 and
# _4851_, engine-56). In engine-56, 7 of the 15 offset vias in the windows round the
# last markers stood beside a centre track that another net crossed the pin row on
# (_1982_ and _1859_ at net20909's pair), and the rest beside a free track. Each round
# takes the SRAM pins within sram_track_window pins of each remaining M4 marker whose
# via is offset, routes the nets that hold their centre tracks again with an M5
# obstruction on those tracks, takes the obstructions away, and routes the pins' own
# nets again; the rounds stop when the markers no longer fall. The patch passes then
# repack what is left.
set sram_track_window 5
set sram_track_rounds 3
proc sram_pin_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    set transform [$inst getTransform]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          lappend pins [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [$rect yMin] [$rect yMax] [$net getName]]
        }
      }
    }
    set bbox [$inst getBBox]
    dict set rows [$inst getName] [list [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
      [lsort -integer -index 0 $pins]]
  }
  return $rows
}
proc sram_report_markers {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {$layer eq "M4"} {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  return $markers
}
proc sram_net_via {name cx cy} {
  set block [ord::get_db_block]
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] && [[$shape getTechVia] getName] eq "VIA45" && [$shape yMin] <= $cy && [$shape yMax] >= $cy} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {abs($x - $cx) <= 96} {
        return $x
      }
    }
  }
  return ""
}
proc sram_offset_pins {rows report window} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set offset {}
  foreach marker [sram_report_markers $report] {
    lassign $marker x0 y0 x1 y1
    set mx [expr {round(($x0 + $x1) / 2.0 * $units)}]
    set my [expr {round(($y0 + $y1) / 2.0 * $units)}]
    dict for {inst row} $rows {
      lassign $row bbox pins
      if {$mx < [lindex $bbox 0] || $mx > [lindex $bbox 2] || [llength $pins] == 0} {
        continue
      }
      set near [lsearch -all -inline -index 1 -integer $pins [lindex $pins 0 1]]
      if {abs($my - [lindex $near 0 1]) > 100} {
        continue
      }
      set nearest 0
      for {set i 0} {$i < [llength $near]} {incr i} {
        if {abs([lindex $near $i 0] - $mx) < abs([lindex $near $nearest 0] - $mx)} {
          set nearest $i
        }
      }
      for {set i [expr {max(0, $nearest - $window)}]} {$i <= min([llength $near] - 1, $nearest + $window)} {incr i} {
        lassign [lindex $near $i] cx py0 py1 name
        set via [sram_net_via $name $cx [expr {($py0 + $py1) / 2}]]
        if {$via ne "" && $via != $cx} {
          dict set offset $name [list $cx $py0 $py1]
        }
      }
    }
  }
  return $offset
}
proc sram_track_holders {offset} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set holders {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      dict for {name pin} $offset {
        lassign $pin cx py0 py1
        if {$name ne [$net getName] && [$shape xMin] < $cx && [$shape xMax] > $cx \
            && [$shape yMin] < $py1 + 100 && [$shape yMax] > $py0 - 100} {
          dict lappend holders [$net getName] $name
        }
      }
    }
  }
  return $holders
}
proc sram_route_nets {nets} {
  global results max_route_layer route_iterations route_seed
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $results/route_repair_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
}
set m5 [[[ord::get_db] getTech] findLayer M5]
set rows [sram_pin_rows]
for {set round 1} {$round <= $sram_track_rounds && $markers > 0} {incr round} {
  set offset [sram_offset_pins $rows $results/route_repair_drc.rpt $sram_track_window]
  if {[dict size $offset] == 0} {
    break
  }
  set holders [sram_track_holders $offset]
  puts "flow: SRAM track round $round, [dict size $offset] pins with offset vias near the markers,\
    [dict size $holders] other nets on their centre tracks"
  dict for {holder names} $holders {
    puts "flow: [join [lsort -unique $names]] centre track held by $holder"
  }
  if {[dict size $holders] > 0} {
    set obstructions {}
    dict for {name pin} $offset {
      lassign $pin cx py0 py1
      lappend obstructions [odb::dbObstruction_create $block $m5 [expr {$cx - 12}] [expr {$py0 - 400}] \
        [expr {$cx + 12}] [expr {$py1 + 400}]]
    }
    sram_route_nets [dict keys $holders]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  sram_route_nets [dict keys $offset]
  set before $markers
  set markers [sram_patch_count $results/route_repair_drc.rpt]
  set moved 0
  dict for {name pin} $offset {
    lassign $pin cx py0 py1
    if {[sram_net_via $name $cx [expr {($py0 + $py1) / 2}]] == $cx} {
      incr moved
    }
  }
  puts "flow: SRAM track round $round, $moved of [dict size $offset] vias now on their pins, $before to $markers markers"
  if {$markers >= $before} {
    break
  }
}
if {$markers > 0} {
  set markers [sram_patch_passes last]
  $block setCoreArea [odb::Rect {*}$core_box]
}

# Time the repaired top
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/routed.spef
read_spef $results/routed.spef
puts "flow: routed after repair setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Give the cells of the paths that sign-off would still miss their SLVT twins
# Sign-off's slack check read -20.5 ps at SS on the egress register's ready paths
# (engine-54), all of whose cells were LVT: an input buffer, three gates, three
# BUFx12f stages and the register's OAI322xp33 input mux, which has no stronger size.
# The register is clocked within 7 ps of the mean, and its outputs keep +80 ps, so
# the path itself is too slow. The SLVT twin of a cell has the same footprint and
# pins, so the routed wires stay as they are. Each round takes every end under the
# margin and swaps the LVT cells of its worst path; the margin covers the 9.5 ps by
# which sign-off reads these inputs worse than this session does (engine-54). A swap
# that leaves a hold miss is taken back, since no hold buffer can be routed here.
# The specification allows SLVT on up to 28 % of the cells.
set eco_setup_margin 20.0
set eco_rounds 6
proc flow_eco_twin {inst flavor} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}
proc flow_eco_path_insts {ends} {
  set block [ord::get_db_block]
  set insts {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || $inst eq "NULL"} {
        continue
      }
      set dbinst [$block findInst [get_full_name $inst]]
      if {$dbinst eq "NULL"} {
        continue
      }
      set clock 0
      foreach iterm [$dbinst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        dict set insts [$dbinst getName] $dbinst
      }
    }
  }
  return $insts
}
set eco_swapped {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set count 0
  dict for {name inst} [flow_eco_path_insts $ends] {
    set twin [flow_eco_twin $inst SL]
    if {$twin ne "NULL" && [[$inst getMaster] getName] ne [$twin getName]} {
      $inst swapMaster $twin
      dict set eco_swapped $name $inst
      incr count
    }
  }
  puts "flow: ECO round $round, [llength $ends] ends under $eco_setup_margin ps, $count cells to SLVT,\
    setup [flow_slack max] ps, hold [flow_slack min] ps"
  if {$count == 0} {
    break
  }
}
set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
set back 0
dict for {name inst} [flow_eco_path_insts $ends] {
  if {[dict exists $eco_swapped $name]} {
    $inst swapMaster [flow_eco_twin $inst L]
    dict unset eco_swapped $name
    incr back
  }
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
puts [format "flow: ECO gave %d cells SLVT twins (%d taken back for hold), SLVT %d of %d cells (%.2f %%)" \
  [dict size $eco_swapped] $back $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts "flow: after the ECO setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

flow_save 10_route_repair

# Count the violations that the router left
puts "flow: router violations [flow_router_violations $results/route_repair_drc.rpt]"
