# Clock arrival by group on the routed top

source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/../gpll_engine/settings.tcl
source [file dirname [info script]]/../common/clocks.tcl
set ::clock_tree_built 1
flow_open_stage 11_finish $timing_corners
read_spef $results/$design.spef
set block [ord::get_db_block]

# Tell whether a register's clock comes through a clock gate
proc gated_clock {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Gather the arrival of every clock sink by group
set groups {}
dict for {corner pins} [clock_arrivals clk] {
  dict for {pin time} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
      set unit "other"
    }
    set kind free
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]}]
    if {$iterm ne "NULL" && [gated_clock [$iterm getNet]]} {
      set kind gated
    }
    dict lappend groups "$unit $kind" $corner $time
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      set sta_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
      foreach corner $timing_corners {
        dict lappend groups "SRAM $pin" $corner [clock_pin_arrival $corner $sta_pin]
      }
    }
  } elseif {$master eq $tile_master} {
    set sta_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/clk]
    foreach corner $timing_corners {
      set insertion [clock_view_insertion $::env(FLOW_BLOCK_LIB_$corner)]
      dict lappend groups "tile registers" $corner [expr {[clock_pin_arrival $corner $sta_pin] + $insertion}]
    }
  }
}

# Write the table, means and ranges in ps
set channel [open $results/clock_groups.rpt w]
puts $channel [format "%-22s %7s  %-22s %-22s" Group Sinks "SS mean (min, max)" "FF mean (min, max)"]
foreach group [lsort [dict keys $groups]] {
  set row [format "%-22s" $group]
  set count 0
  set cells {}
  foreach corner $timing_corners {
    set times {}
    foreach {sample_corner time} [dict get $groups $group] {
      if {$sample_corner eq $corner && $time ne ""} {
        lappend times $time
      }
    }
    set count [llength $times]
    if {$count == 0} {
      lappend cells "-"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lappend cells [format "%.1f (%.1f, %.1f)" $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $channel [format "%-22s %7d  %-22s %-22s" $group $count {*}$cells]
}
close $channel
puts "check: clock groups written to $results/clock_groups.rpt"
