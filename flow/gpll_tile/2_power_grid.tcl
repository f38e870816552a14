# Tile power grid

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/grid.tcl
flow_open_stage 1_floorplan

# Build the grid at the M6 pitch that placement sees
build_grid $grid_m6_placed_pitch

flow_save 2_power_grid
