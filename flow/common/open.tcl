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
# own paths are not timed at the functional clock.
proc flow_read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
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
