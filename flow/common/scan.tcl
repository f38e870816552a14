# Scan swap and stitching

# Name the scan flop that replaces a plain flop, or nothing
# The kit's SDFH flops have only QN, and synthesis maps every flop to DFFHQN, so the
# swap keeps the polarity of each register.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Find or make the net of a port
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin and tie the shift enable to scan_en
# The masters differ in their pin count, so each flop is rebuilt under its own name, on
# its own nets, in its own group.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set name [$inst getName]
    set module [$inst getModule]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name 0 $module]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
  }
  puts "flow: scan swap replaced $swapped flops"

  # Check the clock gates' test enables
  # A gate whose SE is tied or open would leave its registers unclocked in shift, so it is
  # moved onto scan_en, which is low in functional mode and keeps the function.
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL" && [scan_driven_by_port $net $scan_en]} {
      continue
    }
    if {$net ne "NULL"} {
      $se disconnect
    }
    $se connect $scan_en
    incr moved
  }
  puts "flow: $gates clock gates, $moved of them moved onto scan_en"
  return $swapped
}

# Tell whether a net is the port's net or follows it through buffers
proc scan_driven_by_port {net port_net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getId] == [$port_net getId]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell] && ![string match HB* $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# List the scan flops with their placed centres
proc scan_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Order the flops of one chain by location
# The chain climbs the west half of its strip and comes back down the east half, so that
# both ends lie at the south edge next to the scan pins. Within a band of rows it
# snakes, so each link is short.
proc scan_order {flops band} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$direction < 0} {
        set row [expr {-$row}]
      }
      set sweep [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $row $sweep $flop]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Cut the flops into chains of equal length, west to east
proc scan_partition {flops count} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set groups {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend groups [lrange $by_x $first $last]
  }
  return $groups
}

# Join a chain: scan_in port, flops and segments in order, scan_out port
# A segment is a pair of instance pins, the entry and the exit of a block's own chain.
proc scan_link {chain in_port out_port flops segments} {
  set previous [scan_port_net $in_port]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net $inst QN]
  }
  foreach segment $segments {
    lassign $segment entry exit
    set old [$entry getNet]
    if {$old ne "NULL"} {
      $entry disconnect
      scan_drop_tie $old
    }
    $entry connect $previous
    set previous [scan_output_net [$exit getInst] [[$exit getMTerm] getName]]
  }

  # Move the scan output off its tie cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_drop_tie $old
  }
  $bterm connect $previous
}

# Find or make the net on an output pin
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell whose net has no load left
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Write one line per chain: ports, flops and segments
proc scan_report {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    puts $channel [join $chain " "]
  }
  close $channel
}

# Take the flop nearest a port's pin out of a list: returns the flop and the rest
proc scan_take_nearest {flops port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $flops $best] [lreplace $flops $best $best]]
}
