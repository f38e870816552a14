# The top's port registers against the clock's mean arrival

# Speed up the branches of late port registers
# The egress register's late leaves hung under chains of BUFx4 stages that drove 19 fF
# at 67 ps of slew, 50 to 69 ps a stage against 36 on the BUFx8 and BUFx12f branches
# beside them (engine-31), and feeding such a leaf one level up took off only 3 ps.
# Each round finds the port registers later than the target after the mean, and on the
# clock path of each gives the slowest buffer or clock gate below the tree's top the next
# stronger cell, one stage a branch a round. The root and the balance buffers stay.
proc clock_stage_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_stage_delay {corner iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 0.0
  }
  set out [clock_pin_arrival $corner $pin]
  set in [clock_pin_arrival $corner [get_pins -quiet $name/[clock_stage_input [$iterm getInst]]]]
  if {$out eq "" || $in eq ""} {
    return 0.0
  }
  return [expr {$out - $in}]
}

proc clock_upsize_late_ports {corner target stronger} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mean [clock_mean_arrival $corner [clock_register_pins]]
  set chosen {}
  set late 0
  foreach name [clock_port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival $corner [get_pins [string map {[ \\[ ] \\]} $name]/CLK]]
    if {$arrival eq "" || $arrival - $mean <= $target} {
      continue
    }
    incr late
    # Walk up the buffers of the register's branch, up to a clock gate, the clock pin or
    # a buffer that the flow placed itself
    set net [$iterm getNet]
    set slowest ""
    set slowest_delay 0.0
    for {set level 0} {$level < 16} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master] || [string match clock_* [$buffer getName]]} {
        break
      }
      if {[dict exists $stronger $master]} {
        set delay [clock_stage_delay $corner $driver]
        if {$delay > $slowest_delay} {
          set slowest $buffer
          set slowest_delay $delay
        }
      }
      set net [[$buffer findITerm [clock_stage_input $buffer]] getNet]
    }
    if {$slowest ne ""} {
      dict set chosen [$slowest getName] $slowest
    }
  }
  dict for {name buffer} $chosen {
    set master [[$buffer getMaster] getName]
    $buffer swapMaster [$db findMaster [dict get $stronger $master]]
    puts "flow: clock buffer $name from $master to [dict get $stronger $master]"
  }
  puts [format "flow: %d port registers more than %.1f ps after the mean at %s, %d clock buffers made stronger" \
    $late $target $corner [dict size $chosen]]
  return [dict size $chosen]
}

# Each cell's next stronger one; the builder's buffers end at BUFx12f, and a clock gate
# at the head of a late branch (ICGx1 as synthesis gives it) is made stronger too, since
# the feeder's gated ingress registers were still 36.8 ps late with every buffer above
# them at BUFx12f (engine-34).
set port_stronger {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
}
# The shared procedure clock_balance_ports counts a clock gate whose enable comes from
# a port as a port register; the feeder's ingress gate, early by the depth of its branch,
# got a delay buffer in front of its leaf, and all the ingress registers behind it came
# 33 ps later (engine-35). Here only the flops count. A late leaf is fed one level up,
# unless move_late is 0, and an early one gets a delay buffer in front. The leaves of
# the port register groups' own trees are left to the groups' balance.
proc clock_balance_port_flops {corner target delay_cell {move_late 1}} {
  set block [ord::get_db_block]
  set mean [clock_mean_arrival $corner [clock_register_pins]]
  set leaves {}
  foreach name [clock_port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival $corner [get_pins [string map {[ \\[ ] \\]} $name]/CLK]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$arrival eq "" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || \
        [string match clock_port_* [[$driver getInst] getName]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [expr {$arrival - $mean}]
  }
  set changed 0
  dict for {leaf offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= $target || ($offset > 0 && !$move_late)} {
      continue
    }
    set buffer [$block findInst $leaf]
    set input [$buffer findITerm A]
    if {$offset > 0} {
      set feed [[$input getNet] getFirstOutput]
      if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
        continue
      }
      $input disconnect
      $input connect [[[$feed getInst] findITerm A] getNet]
      set how "fed one level up"
    } else {
      set index [incr ::clock_port_delays]
      insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $leaf]/A] -buffer_cell $delay_cell \
        -buffer_name clock_port_delay_$index -net_name clock_port_delay_${index}_net
      set how "behind a delay buffer"
    }
    puts [format "flow: leaf %s with %d port flops at %+.1f ps from the mean at %s, %s" \
      $leaf [llength $offsets] $offset $corner $how]
    incr changed
  }
  return $changed
}

# Port register groups on trees of their own
# The stock tree hangs a port register wherever its clustering puts it. The egress
# register (536 flops at the east end of the spine, the farthest point from the tree's
# root) came 27.5 ps after the registers' mean at SS after the tree and 36.7 ps on the
# routed tree (engine-41, top sign-off 5), and a placement with the feeder's request
# register at its pins left it 79.6 ps late (engine-46). Hold from result_out_ready
# then needs the ready paths longer than the register's lateness plus the clock's
# derates, and the delay cells that hold repair puts there cost their setup. Each group
# below is held off the stock tree, gets a balanced tree of its own, is fed from the
# clock trunk, and is brought to the registers' mean by delay buffers at its root
# (engine-47 and engine-54, runs/route_engine.rst).

# Take a group's flops off the clock net before the stock tree is built
# Only flops on the clock pin's net count; a flop behind a clock gate stays where it is.
proc clock_port_group_hold {prefixes} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend sinks $iterm
        break
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "no flop on the clock net matches $prefixes"
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

# Split a list of {item x y} in two at the median of its longer side
proc clock_port_halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Build one node of a group's tree over a list of {iterm x y}
# A node of at most leaf_size flops is a leaf buffer at their centre; a larger one is
# split twice along its longer side, and its buffer at the centre of its four children's
# buffers drives them. The median splits keep every leaf at the same depth. Returns
# {buffer x y}.
proc clock_port_node {name items leaf_size leaf_cell node_cell} {
  set block [ord::get_db_block]
  if {[llength $items] <= $leaf_size} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items])}]
    set net [clock_port_buffer $name $leaf_cell $x $y]
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return [list [$block findInst $name] $x $y]
  }
  set children {}
  set index 0
  foreach half [clock_port_halves $items] {
    foreach quarter [clock_port_halves $half] {
      lappend children [clock_port_node ${name}_$index $quarter $leaf_size $leaf_cell $node_cell]
      incr index
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / double([llength $children])}]
  set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / double([llength $children])}]
  set net [clock_port_buffer $name $node_cell $x $y]
  foreach child $children {
    [[lindex $child 0] findITerm A] connect $net
  }
  return [list [$block findInst $name] $x $y]
}

# Place one unconnected clock buffer at a point in um, giving its output net
proc clock_port_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu) - [[$buffer getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Build a group's tree and feed it from the clock trunk
# The feed is the output of the trunk buffer nearest the tree's root; buffers every
# step um carry it from there to the root. Returns the root buffer.
proc clock_port_group_tree {group sinks leaf_size leaf_cell node_cell feed_nets step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign [clock_port_node clock_port_${group} $items $leaf_size $leaf_cell $node_cell] root root_x root_y
  set feed ""
  set feed_distance 0
  foreach net $feed_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x / double($dbu) - $root_x) + abs($y / double($dbu) - $root_y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed $net
      set feed_distance $distance
      set feed_x [expr {$x / double($dbu)}]
      set feed_y [expr {$y / double($dbu)}]
    }
  }
  set steps [expr {int(ceil($feed_distance / $step))}]
  set input $feed
  for {set index 1} {$index < $steps} {incr index} {
    set x [expr {$feed_x + ($root_x - $feed_x) * $index / double($steps)}]
    set y [expr {$feed_y + ($root_y - $feed_y) * $index / double($steps)}]
    set net [clock_port_buffer clock_port_${group}_feed_$index $node_cell $x $y]
    [[$block findInst clock_port_${group}_feed_$index] findITerm A] connect $input
    set input $net
  }
  [$root findITerm A] connect $input
  puts [format "flow: %s tree of %d flops, root at %.1f %.1f um, fed from %s over %.1f um with %d buffers" \
    $group [llength $sinks] $root_x $root_y [$feed getName] $feed_distance [expr {max($steps - 1, 0)}]]
  return $root
}

# Bring a group's mean to the registers' mean at one corner by delay buffers at its root
# Returns the group's offset from the mean, in ps.
proc clock_port_group_balance {group root sinks corner delay_cell step rounds} {
  set pins [lmap iterm $sinks {get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/CLK}]
  for {set round 0} {$round <= $rounds} {incr round} {
    set mean [clock_mean_arrival $corner [clock_register_pins]]
    set offset [expr {[clock_mean_arrival $corner $pins] - $mean}]
    if {$offset >= -$step / 2.0 || $round == $rounds} {
      break
    }
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [$root getName]]/A] -buffer_cell $delay_cell \
      -buffer_name clock_port_${group}_delay_$round -net_name clock_port_${group}_delay_${round}_net
    estimate_parasitics -placement
  }
  puts [format "flow: %s tree %+.1f ps from the registers' mean at %s behind %d delay buffers" \
    $group $offset $corner $round]
  return $offset
}

# The groups, by instance name prefix: the egress register and the collector's flops
# that result_out_ready loads; the feeder's request register, skid entry and expect
# write pointer that seg_req_ready loads; and the control unit's debug write register,
# whose data run to all eight tiles and which the stock tree clocked 26 ps after the
# mean, so that it led sign-off's setup misses once the ports had their trees
# (engine-47)
set port_groups {
  egress {u_collector.result_out_data[ u_collector.result_out_tag[ u_collector.result_out_valid$
    u_collector.skid_valid$ u_collector.egress_beat$}
  request {u_feeder.seg_req_valid$ u_feeder.seg_req_context[ u_feeder.seg_req_edge[
    u_feeder.skid_valid$ u_feeder.skid_context[ u_feeder.skid_edge[ u_feeder.expect_write[}
  debug {u_control.tile_dbg_wdata[ u_control.tile_dbg_entry[ u_control.tile_dbg_write$ u_control.tile_dbg_req[}
}
set port_group_leaf_size 36
set port_group_leaf_cell BUFx8_ASAP7_75t_L
set port_group_node_cell BUFx12f_ASAP7_75t_L
set port_group_rounds 40
