# Tile detailed placement

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/grid.tcl
flow_open_stage 5_repair

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Build the grid again at the final M6 pitch
# The placer's routability estimate reads the added M6 straps as lost horizontal room
# and packs the lanes' input stages, while the router has M6 to spare. The straps take
# no part in legal placement, so they come in once the cells stand.
set block [ord::get_db_block]
pdngen -ripup
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    odb::dbBTerm_destroy $port
  }
}
build_grid $grid_m6_pitch

flow_save 6_detail_place
flow_save_netlist 6_detail_place.v
