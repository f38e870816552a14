# Stage start and checkpoints

source [file dirname [info script]]/kit.tcl

set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
file mkdir $results

# Read the views that every stage needs
proc flow_read_views {} {
  global kit_corner
  kit_read_lefs
  foreach lef [flow_block_views lef] {
    read_lef $lef
  }
  kit_read_liberty $kit_corner
  foreach lib [flow_block_views lib] {
    read_liberty $lib
  }
}

# List the views of hardened blocks for this corner
proc flow_block_views {kind} {
  global kit_corner
  set variable FLOW_BLOCK_[string toupper $kind]
  if {$kind eq "lib"} {
    append variable _$kit_corner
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
proc flow_open_stage {stage} {
  global results
  flow_read_views
  read_db $results/$stage.odb
  flow_read_constraints
}

proc flow_read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  kit_set_rc
  kit_set_dont_use
}

# Save a checkpoint as database and DEF
proc flow_save {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "flow: saved $stage"
}
