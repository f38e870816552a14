# Top clock tree

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clocks.tcl
source [file dirname [info script]]/clock_ports.tcl
flow_open_stage 6_detail_place $timing_corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked well before the
# tiles' registers. They join the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "flow: [llength $sram_pins] SRAM clock pins held off the tree"

# Take the tiles' clock pins off the clock
# The tiles are driven by a balanced tree of their own, so that the builder does not
# cluster them with the spine's registers.
# The settings name the tiles as the netlist does, without the database's escapes.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    lappend tile_pins [string map {\\ {}} [$inst getName]] $iterm
    $iterm disconnect
  }
}
puts "flow: [expr {[llength $tile_pins] / 2}] tile clock pins held off the tree"

# Take the port register groups off the clock (see clock_ports.tcl)
set port_group_sinks {}
foreach {group prefixes} $port_groups {
  dict set port_group_sinks $group [clock_port_group_hold $prefixes]
  puts "flow: [llength [dict get $port_group_sinks $group]] flops of the $group group held off the tree"
}

# Place one clock buffer
proc clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x) - [[$buffer getMaster] getWidth] / 2}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Build the register tree from the clock pin
# The builder balances the clock gates' branches against the free registers only
# when it starts from the clock's source, so the spine's registers get the stock tree.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
estimate_parasitics -placement
# The tree's nets keep the default width and spacing. With double spacing on the upper
# levels, global routing led them round the crowded spine, and single nets behind
# one clock gate came out 240 to 480 ps slow (engine-23).
set clock_tree_options {}
flow_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$clock_tree_options

# Buffer a trunk for the tiles from the clock pin along the spine to its middle
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_start [expr {max([$pin_box xMax], [$core xMin])}]
set trunk_end [expr {[$core xMin] + [$core dx] / 2}]
set steps [expr {int(ceil(($trunk_end - $trunk_start) / double($trunk_step * $dbu)))}]
set driver_net $clock_net
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$trunk_start + ($trunk_end - $trunk_start) * $step / double($steps)}]
  set driver_net [clock_buffer clock_trunk_$step $clock_root_buffer $driver_net $x $trunk_y]
}
puts "flow: clock trunk of $steps buffers to x [format %.1f [expr {$trunk_end / double($dbu)}]] um"
set tile_root [clock_buffer clock_tiles $clock_root_buffer $driver_net $trunk_end $trunk_y]

# Build the tile tree as an H along the spine
# Each column's buffer stands between its two tiles' pins, each pair of columns has a
# buffer midway between them, and the trunk's end between the pairs.
# The H runs along the middle between the two rows' clock pins, so that a column's
# buffer is as far from its north tile as from its south one.
set column_xs {}
set pin_ys {}
foreach pair $tile_columns {
  set xs {}
  foreach name $pair {
    lassign [[dict get $tile_pins $name] getAvgXY] found x y
    lappend xs $x
    lappend pin_ys $y
  }
  lappend column_xs [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
}
set tree_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set half_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2.0}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2.0}]]
set half_nets {}
foreach half {0 1} {
  lappend half_nets [clock_buffer clock_tiles_half_$half $clock_root_buffer $tile_root [lindex $half_xs $half] $tree_y]
}
set column 0
foreach pair $tile_columns x $column_xs {
  set net [clock_buffer clock_tiles_column_$column $clock_root_buffer [lindex $half_nets [expr {$column / 2}]] $x $tree_y]
  foreach name $pair {
    [dict get $tile_pins $name] connect $net
  }
  incr column
}

# Give each port register group its tree, fed from the trunk buffer nearest its root
set trunk_nets {}
for {set step 1} {$step <= $steps} {incr step} {
  lappend trunk_nets [$block findNet clock_trunk_${step}_out]
}
set port_group_roots {}
dict for {group sinks} $port_group_sinks {
  dict set port_group_roots $group [clock_port_group_tree $group $sinks $port_group_leaf_size \
    $port_group_leaf_cell $port_group_node_cell $trunk_nets $trunk_step]
}
global_connect
detailed_placement

# Tell whether a clock net is reached from the clock pin without a clock gate
proc clock_ungated {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Find the net a given number of tree buffers above a clock net
proc clock_feed_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Give each SRAM clock pin a buffer beside the nearest leaf buffer of the register tree
# A macro clock pin loads like fifty flops, so it gets a buffer of its own, fed where
# the leaf buffer is fed, and arrives with the registers around it. Only leaves of the
# free-running tree serve, never one behind a clock gate. The write clock is fed
# sram_write_lead levels further up, because the macro asks 50 ps of hold on its write
# inputs at every corner and 50 ps of setup, and an early write clock moves that hold
# from buffers in the crowded channels between the macros into setup slack.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  if {![clock_ungated $net]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers == 0 || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list [$driver getInst] $x $y]
}
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  if {[[$iterm getMTerm] getName] eq "wclk"} {
    set feed [clock_feed_above $feed $sram_write_lead]
  }
  set net [clock_buffer clock_sram_$index [[$best getMaster] getName] $feed $x $y]
  $iterm connect $net
  incr index
}
detailed_placement
puts "flow: $index SRAM clock pins on buffers beside [llength $leaves] register leaves"

# Find the net after the register tree's root buffer
proc clock_register_root {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] ne "clock_trunk_1"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "the clock pin drives no register tree"
}

# Balance the tiles' registers with the spine's
# A tile's registers arrive the insertion delay of its timing view after its pin. Delay
# buffers go before the root buffer of whichever tree is early, until the two means lie
# within balance_step of each other at the slow corner. Inserted after the tiles' root,
# a delay buffer drove the whole H (44 fF) and added 66 ps in one step, and both means
# ended 50 to 70 ps later than needed (engine-50, engine-53); before the root it drives
# one buffer input.
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement
set tile_insertion [clock_view_insertion $::env(FLOW_BLOCK_LIB_SS)]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set register_mean [clock_mean_arrival SS [clock_register_pins]]
  set tile_mean [expr {[clock_mean_arrival SS [lmap {name iterm} $tile_pins {get_pins [string map {[ \\[ ] \\]} $name]/clk}]] + $tile_insertion}]
  set offset [expr {$tile_mean - $register_mean}]
  puts "flow: tile registers at [format %.1f $tile_mean] ps, spine registers at [format %.1f $register_mean] ps"
  if {abs($offset) <= $balance_step} {
    break
  }
  if {$offset < 0} {
    set root [$block findInst clock_tiles]
    set delay_name clock_tiles_delay_$round
  } else {
    set root [[[clock_register_root] getFirstOutput] getInst]
    set delay_name clock_registers_delay_$round
  }
  insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell $balance_buffer -buffer_name $delay_name \
    -net_name ${delay_name}_out
  estimate_parasitics -placement
}
detailed_placement

# Bring each port register group to the registers' mean
estimate_parasitics -placement
dict for {group sinks} $port_group_sinks {
  clock_port_group_balance $group [dict get $port_group_roots $group] $sinks SS $port_delay_buffer \
    $balance_step $port_group_rounds
}
global_connect
detailed_placement

# Speed up the branches of late port registers
# The egress register's late leaves hung under chains of BUFx4 stages that drove 19 fF
# at 67 ps of slew, 50 to 69 ps a stage against 36 on the BUFx8 and BUFx12f branches
# beside them (engine-31), and feeding such a leaf one level up took off only 3 ps.
# Each round finds the port registers later than port_skew_target after the mean, and
# on the clock path of each gives the slowest buffer or clock gate below the tree's top
# the next stronger cell, one stage a branch a round. The root and the balance buffers
# stay.
estimate_parasitics -placement
for {set round 0} {$round < $port_upsize_rounds} {incr round} {
  if {[clock_upsize_late_ports SS $port_skew_target $port_stronger] == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# Bring the port registers near the mean
# A port register clocked late against the port's reference needs hold buffers on its
# input. result_out_ready took 6,268 of them on global routes, which then cost the same
# path 60 ps of setup (engine-29).
# Clock gates are left out (see clock_ports.tcl).
estimate_parasitics -placement
if {[clock_balance_port_flops SS $port_skew_target $port_delay_buffer] > 0} {
  detailed_placement
}

# Time the built tree
estimate_parasitics -placement
puts "flow: after the tree setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Repair setup and hold at both corners
# The second setup pass can undo a few hold repairs, so hold has the last pass.
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repaired timing
report_clock_skew > $results/clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/clock_tree_hold.rpt
set figures [flow_cell_figures]
lappend figures wns_ps [flow_slack max] tns_ps [flow_tns] hold_ps [flow_slack min]
lappend figures {*}[clock_report clk $results/clock_arrival.rpt]
flow_write_figures clock_tree_figures.txt $figures

flow_save 7_clock_tree
