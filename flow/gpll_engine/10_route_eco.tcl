# Top ECO on the routed database

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
flow_open_stage 10_route_repair $timing_corners
read_guides $results/8_global_route.guide
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

# Time the repaired top on extracted wires
set extract_options {}
flow_hook extract
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/eco.spef
read_spef $results/eco.spef
puts "flow: before the ECO setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

# Give each clock gate whose enable misses setup a copy of its enable logic beside it
# A gate high in the tree sees its clock about 200 ps before the mean, and its enable
# comes from a port with a budget from the mean. Placement puts the enable's gate near
# its other loads: the west gate's enable (edge_in_valid and the registered ready)
# ran from the port at x = 0 to a NAND2 at 54 um, a buffer at 71 and an inverter at
# 103 um, and back to the gate at 28 um, -28.8 ps (engine-58). The copy takes the
# same inputs as the first gate of the chain that is not a buffer or an inverter, with
# an inverter after it where the chain inverts, and is placed at the clock gate.
proc eco_enable_chain {net} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list $inst $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_SL]
set eco_insts {}
set eco_nets {}
set eco_added 0
set ends [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1]
global_route -start_incremental
foreach end $ends {
  set pin [$end pin]
  set gate [$block findInst [get_full_name [$pin instance]]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [get_name [$pin port]] ne "ENA"} {
    continue
  }
  set enable [$gate findITerm ENA]
  set chain [eco_enable_chain [$enable getNet]]
  if {$chain eq ""} {
    puts "flow: [$gate getName] enable has no gate to copy"
    continue
  }
  lassign $chain source inverted
  set index [llength $eco_insts]
  set copy [odb::dbInst_create $block [$source getMaster] eco_enable_$index]
  lappend eco_insts $copy
  incr eco_added
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      lappend eco_nets $net
    } elseif {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block eco_enable_${index}_net]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      lappend eco_nets $output
    }
  }
  lappend eco_nets [$enable getNet]
  $enable disconnect
  if {$inverted} {
    set invert [odb::dbInst_create $block $inverter eco_enable_${index}_inv]
    lappend eco_insts $invert
    incr eco_added
    [$invert findITerm A] connect $output
    set output [odb::dbNet_create $block eco_enable_${index}_inv_net]
    [$invert findITerm Y] connect $output
    lappend eco_nets $output
  }
  $enable connect $output
  lassign [$gate getLocation] x y
  foreach inst [lrange $eco_insts $index end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "flow: [$gate getName] enable copied from [$source getName] ([[$source getMaster] getName])[expr {$inverted ? " with an inverter" : ""}]"
}

# Give the buffers of constant outputs a stronger cell
# Each output that the register map holds at 0 is driven by a tie cell through its
# port buffer in the spine, about 87 um of wire from its port on the die's south edge
# between the tiles. In engine-58 the buffer of s_axi_bresp[0] was an HB1xp67, which
# gave 392.6 ps of slew at SS in sign-off against 320 (top sign-off 9). This session
# propagates the constant and times no transition on such a net, so its repair does
# not see the slew.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    continue
  }
  set tie_net [[$buffer findITerm A] getNet]
  set tie [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    continue
  }
  set old [[$buffer getMaster] getName]
  $buffer swapMaster $port_buffer
  lappend eco_insts $buffer
  lappend eco_nets $net $tie_net
  puts "flow: [$bterm getName] buffer [$buffer getName] from $old to [$port_buffer getName]"
}

# Give each short path from an input port a delay cell before the register's input mux
# The egress register takes result_out_ready on two pins of its input mux: one from
# the branch that sets setup, and one from a branch with a hold buffer per bit whose
# paths keep about 60 ps of setup. The SLVT step swaps the cells that both branches
# share, and its take-back keeps hold at 0 ps in this session. The flat timing check
# takes the port budgets from the mean clock arrival of every register, the tiles'
# too, and reads these ends about 4 ps worse at FF and about 15 ps worse at SS than
# this session (engine-58: -2.1 ps at FF and -2.0 ps at SS in shift mode, where this
# session reads +1.7 and +12.6 ps). A delay cell before the one mux pin that the short
# path enters delays no other path. Each corner's margin covers its gap and leaves
# about 5 ps over the flat check's reading. Of the cells, offered fastest first, the
# first that brings the end to both margins and keeps every path through that pin at
# the SLVT step's setup margin, which covers sign-off's reading of the ports' paths, is
# kept; where none reaches the margins, the one that comes nearest and keeps the setup
# margin, and where none keeps it, none. A second pin of the same mux gets a cell where
# the other corner's short path enters it.
set port_hold_margins {SS 20.0 FF 10.0}
set port_hold_setup_margin 20.0
set port_hold_cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# Give the hold of an end at each corner, and the corner that lies furthest under its margin
proc eco_hold {pin} {
  global port_hold_margins
  set holds {}
  set short ""
  dict for {corner margin} $port_hold_margins {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] 0]
    set hold [sta::time_sta_ui [$path slack]]
    dict set holds $corner $hold
    if {$short eq "" || $hold - $margin < $short} {
      set short [expr {$hold - $margin}]
      set worst $corner
    }
  }
  return [list $holds $short $worst]
}
proc eco_hold_text {holds} {
  set text {}
  dict for {corner hold} $holds {
    lappend text [format "%.1f ps at %s" $hold $corner]
  }
  return [join $text ", "]
}
proc eco_setup_through {pin} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0] slack]]
}
set dbu [$block getDbUnitsPerMicron]
set port_hold_added 0
set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
  -slack_max [tcl::mathfunc::max {*}[dict values $port_hold_margins]] -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set end_pin [$end pin]
  set end_name [get_full_name $end_pin]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $end_pin] -filter "direction == output"] 0]
  set mux [get_full_name [$driver instance]]
  set done {}
  while {1} {
    lassign [eco_hold $end_pin] holds short corner
    if {$short >= 0} {
      break
    }
    set load ""
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $end_pin -group_path_count 1] 0]
    foreach pin [[$path path] pins] {
      if {[get_full_name [$pin instance]] eq $mux && [get_property $pin direction] eq "input"} {
        set load $pin
      }
    }
    if {$load eq ""} {
      puts "flow: $end_name hold [eco_hold_text $holds] left, its short path enters no cell before the register"
      break
    }
    set load_name [get_full_name $load]
    if {$load_name in $done} {
      puts "flow: $end_name hold [eco_hold_text $holds] left after a cell before $load_name"
      break
    }
    lappend done $load_name
    set load_net [$block findNet [get_full_name [get_nets -of_objects $load]]]
    if {$load_net eq "NULL"} {
      error "no net in the database for $load_name"
    }
    set setup_before [eco_setup_through $load]
    lassign [[$block findInst [get_full_name [$end_pin instance]]] getLocation] x y
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell [lindex $port_hold_cells 0] -buffer_name port_hold \
      -net_name port_hold_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set best ""
    foreach cell $port_hold_cells {
      replace_cell $buffer $cell
      lassign [eco_hold $end_pin] cell_holds cell_short
      set setup [eco_setup_through $load]
      if {$setup >= $port_hold_setup_margin && ($best eq "" || ($best_short < 0 && $cell_short > $best_short))} {
        lassign [list $cell $cell_holds $cell_short $setup] best best_holds best_short best_setup
      }
      if {$setup >= $port_hold_setup_margin && $cell_short >= 0} {
        break
      }
    }
    if {$best eq ""} {
      remove_buffers $buffer
      puts "flow: $end_name hold [eco_hold_text $holds] left, every cell takes $load_name under\
        $port_hold_setup_margin ps of setup"
      break
    }
    replace_cell $buffer $best
    set inst [$block findInst [get_full_name $buffer]]
    lappend eco_insts $inst
    lappend eco_nets $load_net [[$inst findITerm Y] getNet]
    incr port_hold_added
    puts [format "flow: %s hold %s to %s, %s before %s, setup through it %.1f to %.1f ps" $end_name \
      [eco_hold_text $holds] [eco_hold_text $best_holds] $best $load_name $setup_before $best_setup]
  }
}
puts "flow: $port_hold_added delay cells on short paths from input ports"

# Legalize the new cells alone and route their nets
# Every other cell is locked, so that only the copies move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach net [lsort -unique $eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $eco_insts] > 0} {
  detailed_route -output_drc $results/route_repair_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_route_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
}

# Time the top after the ECO
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
write_spef $results/eco.spef
read_spef $results/eco.spef
puts "flow: ECO added [expr {$eco_added + $port_hold_added}] cells, placed [llength $eco_insts] and routed [llength [lsort -unique $eco_nets]] nets again"
puts "flow: after the ECO setup [flow_slack max] ps, TNS [flow_tns] ps, hold [flow_slack min] ps"

flow_save 10_route_eco

# Count the violations that the router left
puts "flow: router violations [flow_router_violations $results/route_repair_drc.rpt]"
