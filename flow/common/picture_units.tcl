# Placed picture by unit

source [file dirname [info script]]/kit.tcl
set design $::env(FLOW_DESIGN)
source $::env(FLOW_SETTINGS)

# Read the placed layout
kit_read_lefs
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]

# Units by instance name, each with its highlight group, first match wins
# The top's control holds the register block, the control unit, the bus clock and
# reset stages and the configuration registers of each column.
set units(gpll_tile) {
  {lane 0} 0 {{g_lane\[0\].u_lane.*}}
  {lane 1} 1 {{g_lane\[1\].u_lane.*}}
  {register file} 2 {u_regfile.*}
  {sequencer} 3 {u_sequencer.*}
  {packer} 4 {u_packer.*}
}
set units(gpll_engine) {
  {feeder} 0 {u_feeder.*}
  {collector} 1 {u_collector.*}
  {register block and control} 2 {u_regblock.* u_control.* u_axi_clock.* u_reset.* {g_column\[*\].*}}
  {SRAMs and wrappers} 3 {{g_tile\[*\].g_lane\[*\].u_edge_buffer.*} {g_tile\[*\].u_result_buffer.*}}
  {tiles} 7 {{g_tile\[*\].u_tile}}
}

# Colours of the GUI's highlight groups, in group order
set colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# Highlight each unit's instances in its group
# Names in the database keep the netlist's escapes, which the patterns leave out.
foreach {unit group patterns} $units($design) {
  set count($unit) 0
}
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach {unit group patterns} $units($design) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        gui::highlight_inst [$inst getName] $group
        incr count($unit)
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    incr others
  }
}

# Leave a column east of the die for the legend
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set legend_px 360
set micron_per_px [expr {($x1 - $x0) / $picture_width}]
set legend_x [expr {$x1 + 12 * $micron_per_px}]
set area [list $x0 $y0 [expr {$x1 + $legend_px * $micron_per_px}] $y1]

# Name each colour with its cell count
set line_um [expr {24 * $micron_per_px}]
set y [expr {$y1 - $line_um}]
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "$design, placed"
set y [expr {$y - 1.5 * $line_um}]
foreach {unit group patterns} $units($design) {
  add_label -position [list $legend_x $y] -anchor "left center" -color [lindex $colors $group] -size 14 \
    "\u25a0 $unit ($count($unit))"
  puts "flow: $unit $count($unit) instances"
  set y [expr {$y - $line_um}]
}
add_label -position [list $legend_x $y] -anchor "left center" -color #a0a0a0 -size 14 "\u25a1 other cells ($others)"
puts "flow: other cells $others instances"

# Name the tiles at their centres
if {[info exists tile_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      set box [$inst getBBox]
      set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      add_label -position $center -anchor center -color white -size 14 [string map {\\ {}} [$inst getName]]
    }
  }
}

# Draw the cells as outlines without their layers, pins and the supply grid
# The cells' own shapes would hide the colours and triple the size of the picture.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
save_image -area $area -width [expr {$picture_width + $legend_px}] \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(FLOW_PICTURE)
puts "flow: picture $::env(FLOW_PICTURE)"
