# Tile floorplan

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/regions.tcl
source [file dirname [info script]]/../common/scan.tcl
flow_open_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's cell area with the scan swap's growth
set netlist_area 0.0
set swap_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set netlist_area [expr {$netlist_area + $area}]
  set scan_master [scan_twin [$master getName]]
  if {$scan_master ne ""} {
    set twin [[ord::get_db] findMaster $scan_master]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set swap_growth [expr {$swap_growth + $twin_area - $area}]
  }
}

# Derive the core from the area and the top's aspect
set core_area [expr {($netlist_area + $swap_growth) * $placed_growth / $core_utilization}]
set width_excess [expr {$spine_height / 2.0 - 0.75 * $channel_width}]
set core_height [expr {(-$width_excess + sqrt($width_excess * $width_excess + 4.0 * $core_area)) / 2.0}]
set core_width [expr {$core_area / $core_height}]

# Snap the core to whole sites and an even number of rows
# The die's width is kept a multiple of the M5 track pitch and the site, so that the
# top can step tiles along the spine with every pin on its tracks.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set die_step [expr {int(round($die_width_step / $site_width))}]
set margin_sites [expr {int(round($core_margin / $site_width))}]
set sites [expr {$die_step * int(ceil(double($sites + 2 * $margin_sites) / $die_step)) - 2 * $margin_sites}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: netlist area %.1f um2, scan swap adds %.1f um2" $netlist_area $swap_growth]
puts [format "flow: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Fence lane 0, the register file and lane 1 from west to east
# The fences stand side by side above a band along the pin edge, which is left to the
# sequencer, the packer and the tile's own logic. The band's height is shared out by
# cell area, and the fence widths by cell area times each fence's weight.
set fenced_area 0.0
set weighted_area 0.0
foreach {name prefixes} $fences {
  set members($name) [region_members $prefixes]
  set fence_area($name) [region_area $members($name)]
  set fenced_area [expr {$fenced_area + $fence_area($name)}]
  set weighted_area [expr {$weighted_area + $fence_area($name) * [dict get $fence_weights $name]}]
}
set total_area [expr {$netlist_area + $swap_growth}]
set band_height [expr {$row_height * round($core_height * (1.0 - $fenced_area / $total_area) / $row_height)}]
set fence_bottom [expr {$core_margin + $band_height}]
set fence_top [expr {$core_margin + $core_height}]
set fence_left $core_margin
foreach {name prefixes} $fences {
  set share [expr {$fence_area($name) * [dict get $fence_weights $name] / $weighted_area}]
  set width [expr {$site_width * round($core_width * $share / $site_width)}]
  set fence_right [expr {min($fence_left + $width, $core_margin + $core_width)}]
  region_create $name [list [list $fence_left $fence_bottom $fence_right $fence_top]] $members($name)
  puts [format "flow: %s %.1f um2 in %.2f x %.2f um" $name $fence_area($name) \
    [expr {$fence_right - $fence_left}] [expr {$fence_top - $fence_bottom}]]
  set fence_left $fence_right
}
puts [format "flow: band of %.2f um along the pin edge for %.1f um2" $band_height [expr {$total_area - $fenced_area}]]

# Fence units within the band, each over a span of the core's width
foreach {name prefixes span} $band_fences {
  lassign $span low high
  set members($name) [region_members $prefixes]
  set left [expr {$core_margin + $site_width * round($low * $core_width / $site_width)}]
  set right [expr {$core_margin + $site_width * round($high * $core_width / $site_width)}]
  region_create $name [list [list $left $core_margin $right $fence_bottom]] $members($name)
  puts [format "flow: %s %.1f um2 in %.2f x %.2f um of the band" $name [region_area $members($name)] \
    [expr {$right - $left}] $band_height]
}

# Keep every pin on the south edge
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  return $names
}
proc span_region {span} {
  global die_width
  lassign $span low high
  return [format "bottom:%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]]
}
foreach lane {0 1} {
  set names {}
  foreach {bus bits} $lane_buses {
    for {set bit [expr {$lane * $bits}]} {$bit < ($lane + 1) * $bits} {incr bit} {
      lappend names [get_name [get_ports "$bus\\\[$bit\\\]"]]
    }
  }
  set_io_pin_constraint -pin_names $names -region [span_region $lane_pin_span($lane)]
}
set_io_pin_constraint -pin_names [port_names [get_ports $result_pins]] -region [span_region $result_pin_span]

# Put the clock pin in the middle of that edge, and each chain's scan pins under its strip
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_margin + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [expr {$x - 0.24}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list [expr {$x + 0.24}] 0] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude top:* -exclude left:* -exclude right:*

# Place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

flow_save 1_floorplan
