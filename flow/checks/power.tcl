# Workload power of one level at one corner

source [file dirname [info script]]/../common/kit.tcl
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
file mkdir $out
set stem $out/${level}_$kit_corner

# Read the cells of the corner, the SRAM's typical view and the models of placed blocks
kit_read_liberty $kit_corner
foreach lib [expr {[info exists ::env(POWER_BLOCK_LIBS)] ? $::env(POWER_BLOCK_LIBS) : {}}] {
  read_liberty $lib
}

# Read the layout and its extracted wires
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Read the functional constraints and the workload's activity
# The activity file keeps its figures in a namespace of its own.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
puts "power: $level at $kit_corner on [file tail $::env(POWER_DB)] with [file tail $::env(POWER_ACTIVITY)]"

# Report the groups
report_power -digits 6 > $stem.rpt
sta::with_output_to_variable text {report_power -digits 6}
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts "power: FAILED, no $group row in the report"
    exit 1
  }
  dict set groups $group $total
}

# Give the unit that an instance belongs to, from its flat name
proc power_unit {name cell} {
  if {[string match ICG* $cell] || [regexp {^(clkbuf|clock_|clkload)} $name]} {
    return "clock tree"
  }
  if {[string match fakeregfile* $cell]} {
    return "SRAM macros (Liberty)"
  }
  if {$cell eq "gpll_tile"} {
    return "tiles"
  }
  if {[regexp {^(g_lane\[\d+\]|(u|g)_[a-z_]+)(\[\d+\])?\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(rebuffer|hold|input|output|load_slew|max_length|fanout|remap|split|wire)\d} $name]} {
    return "repair and port buffers"
  }
  return "registers and logic outside the units"
}

# Sum every leaf instance by unit and write the table of instances
set table [open $stem.instances.tsv w]
puts $table "instance\tcell\tunit\ttotal_w"
set units {}
set macros {}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set total [lindex [sta::instance_power $inst $scene] 3]
  set unit [power_unit $name $cell]
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  dict set units $unit [expr {[dict get $units $unit] + $total}]
  if {[string match fakeregfile* $cell]} {
    lappend macros $total
  }
  puts $table "$name\t$cell\t$unit\t$total"
}
close $table

# Write the summary in mW
set channel [open $stem.summary.txt w]
foreach {group total} $groups {
  puts $channel [format "group %-14s %10.3f" $group [expr {$total * 1e3}]]
}
dict for {unit total} $units {
  puts $channel [format "unit  %-42s %10.3f" "\"$unit\"" [expr {$total * 1e3}]]
}
if {[llength $macros] > 0} {
  puts $channel [format "sram  count %d min %.3f max %.3f" [llength $macros] \
    [expr {[tcl::mathfunc::min {*}$macros] * 1e3}] [expr {[tcl::mathfunc::max {*}$macros] * 1e3}]]
}

# Add each placed block's power from its own run and each SRAM's share of the limits
# The blocks' timing models carry no power, and the SRAM's Liberty leaves out what the
# limits count for each macro.
if {[info exists ::env(POWER_BLOCK_SUMMARY)]} {
  set block_mw ""
  set summary [open $::env(POWER_BLOCK_SUMMARY) r]
  foreach line [split [read $summary] "\n"] {
    regexp {^group Total\s+(\S+)} $line -> block_mw
  }
  close $summary
  if {$block_mw eq ""} {
    puts "power: FAILED, no total in $::env(POWER_BLOCK_SUMMARY)"
    exit 1
  }
  set blocks [llength [get_cells -quiet -filter "ref_name == $::env(POWER_BLOCK)" *]]
  set macro_mw $::env(POWER_MACRO_MW)
  set level_mw [expr {[dict get $groups Total] * 1e3 + $blocks * $block_mw + [llength $macros] * $macro_mw}]
  puts $channel [format "block %s count %d each %.3f" $::env(POWER_BLOCK) $blocks $block_mw]
  puts $channel [format "sram  added %.3f each" $macro_mw]
  puts $channel [format "level total %.3f" $level_mw]
}
close $channel
puts "power: wrote $stem.summary.txt"
