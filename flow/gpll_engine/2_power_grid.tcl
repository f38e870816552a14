# Top power grid

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
flow_open_stage 1_floorplan

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine's grid and the upper straps
# The M9 straps are the top's supply pins. Cut pitches on V6 and V8 keep the via arrays
# at the spacing that the rules ask, which the default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset [expr {$grid_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch -offset [expr {$grid_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset [expr {$grid_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch -offset [expr {$grid_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch -offset [expr {$grid_m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 rails through their own M5 straps
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $grid_m5_width -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Land the M7 straps on the tiles' M6 pins
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
pdngen

flow_save 2_power_grid
