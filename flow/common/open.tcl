# Stage start and checkpoints

source [file dirname [info script]]/kit.tcl

set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
file mkdir $results

# Read the views that every stage needs
# Stages from the clock tree on time the slow and the fast corner together, so that
# hold is repaired where it is tightest.
proc flow_read_views {{corners {}}} {
  global kit_corner
  kit_read_lefs
  foreach lef [flow_block_views lef] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    kit_read_liberty $kit_corner
    foreach lib [flow_block_views lib $kit_corner] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    kit_read_liberty $corner $corner
    foreach lib [flow_block_views lib $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# List the views of hardened blocks, the timing views for one corner
proc flow_block_views {kind {corner ""}} {
  set variable FLOW_BLOCK_[string toupper $kind]
  if {$kind eq "lib"} {
    append variable _$corner
  }
  if {![info exists ::env($variable)]} {
    return {}
  }
  return $::env($variable)
}

# Start from the synthesized netlist
proc flow_open_netlist {} {
  global design
  flow_read_views
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  flow_read_constraints
}

# Start from an earlier stage's database
proc flow_open_stage {stage {corners {}}} {
  global results
  flow_read_views $corners
  read_db $results/$stage.odb
  flow_read_constraints
}

# Read the functional constraints with the shift enable free
# The SDC holds scan_en at 0 for sign-off's functional mode. The flow lets it switch,
# so that the shift paths from each flop to the next get their hold repair here, and
# sign-off's shift mode holds it at 1. scan_en itself is static in both modes, so its
# own paths are not timed at the functional clock. Sign-off times every scan input's
# setup at the functional clock too, so the flow repairs those paths like any other.
proc flow_read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  # Ask more hold at the ports that face an SRAM
  # The routed tree reaches the output registers up to 20 ps earlier, against the
  # ports' reference register, than its estimate, so repair aims past sign-off's hold.
  if {[info exists ::macro_hold_ports] && [llength [get_ports -quiet $::macro_hold_ports]]} {
    set_output_delay {*}[at_mean_arrival clk] -min -$::macro_hold_ps [get_ports $::macro_hold_ports]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  kit_set_rc
  kit_set_dont_use
}

# Give the worst slack in ps, setup or hold
proc flow_slack {type} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $type]]]
}
proc flow_tns {} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Source the place-and-route tool's own settings for one step, where it has any
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
    puts "flow: hook $name"
  }
}

# Save a checkpoint as database and DEF
proc flow_save {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "flow: saved $stage"
}

# Write the logic netlist for the equivalence check, without taps, fill and decap
proc flow_save_netlist {file} {
  global results
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$file
  puts "flow: wrote $results/$file"
}

# Count cells, flops, SLVT share, cell area and utilization, without taps, fill and decap
proc flow_cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      set fixed_area [expr {$fixed_area + $cell_area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  return [list cells $cells flops $flops slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $fixed_area) / $core_area}]]]
}

# Print figures and write them to a stage's figures file
proc flow_write_figures {file figures} {
  global results
  set channel [open $results/$file w]
  foreach {key value} $figures {
    puts $channel "$key $value"
    puts "flow: $key $value"
  }
  close $channel
}

# Count the violations in a router's report
proc flow_router_violations {file} {
  set channel [open $file r]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $violations
}

# Extract the routed wires and hand them to the timer
# Extraction alone leaves the timer on wire-free nets, so the result goes through a SPEF.
proc flow_extract {file} {
  global kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
