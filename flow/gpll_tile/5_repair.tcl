# Tile placement repair

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
flow_open_stage 4_global_place
set block [ord::get_db_block]

# Release the fences
# The fences have shaped global placement. Repair and clock tree buffers join no group and
# would be kept out of them, so they are dropped before these are added.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Give each tied pin its own tie cell
# One tie cell drives every tied pin of the netlist (the SRAM write masks alone are
# 1,536 pins), which repair would otherwise buffer across the die.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Buffer the ports and fix slew, load and fanout
# scan_en reaches every flop, so the fanout bound builds its buffer tree here.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

flow_save 5_repair
