# Top detailed placement

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
flow_open_stage 5_repair

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

flow_save 6_detail_place
flow_save_netlist 6_detail_place.v
