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

# Add a VDD strap near each end of the spine
# The M5 pattern begins and ends with VSS, so the VDD rails at both ends of the spine ran
# 6.5 to 7.8 um to their first strap.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -nets VDD -number_of_straps 2 \
  -offset $grid_end_inset -pitch [expr {$core_width - 2 * $grid_end_inset}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 rails to M8 through their own M6 and M7 straps
# Each SRAM draws about 19 mA. The grid's halo keeps the core grid's straps off the
# macros' west and east ends only: a halo on the long sides stopped the spine's M5 straps
# short of the rows next to each SRAM row, whose rails were then fed from their ends
# alone (40 % static drop in the top's fourth whole sign-off, 1.43 % without it).
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch -offset [expr {$sram_m6_pitch / 2}]
add_pdn_stripe -grid sram -layer M7 -width $sram_m7_width -pitch $sram_m7_pitch -offset [expr {$sram_m7_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# Land the M7 straps on the tiles' M6 pins
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width $tile_m7_width -pitch $tile_m7_pitch -offset [expr {$tile_m7_pitch / 4}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# Build the grid
# The place-and-route tool's hook can add options, such as short straps at the ends of
# rails that run on past their last strap in the SRAM channels.
set grid_options {}
flow_hook power_grid
pdngen {*}$grid_options

flow_save 2_power_grid
