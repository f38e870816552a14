# Tile power grid

# Build the grid with M6 straps at the given pitch
# M1 and M2 follow the rails, M5 straps run north to south and M6 straps east to west.
# The M6 straps become the tile's supply pins, where the top's M7 straps land.
proc build_grid {m6_pitch} {
  global grid_m5_width grid_m5_pitch grid_m6_width grid_edge_inset

  # Connect the supply pins
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Lay the regular straps
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset [expr {$grid_m5_pitch / 4}]
  add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]

  # Add a strap at each edge that the regular straps leave one-sided
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / $dbu}]
  add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -nets VDD -offset $grid_edge_inset \
    -number_of_straps 1 -pitch $grid_m5_pitch
  add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -nets VSS \
    -offset [expr {$core_width - $grid_edge_inset - $grid_m5_width}] -number_of_straps 1 -pitch $grid_m5_pitch
  add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -nets VDD -offset $grid_edge_inset \
    -number_of_straps 1 -pitch $m6_pitch
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  pdngen
}
