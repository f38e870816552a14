# Clock arrival figures

# List the registers that take a port's data or drive a port
proc clock_port_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    set start [$path_end startpoint]
    if {[$start instance] ne ""} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  return [dict keys $registers]
}

# Give each register clock pin's rising arrival, midway between early and late, by corner
# Clock gates are left out, as they are no sinks of the tree.
proc clock_arrivals {clock} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [get_name $cell]]} {
      continue
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $arrivals
}

# Report latency, spread and the port registers' distance from the mean at each corner
proc clock_report {clock file} {
  set ports {}
  foreach name [clock_port_registers] {
    dict set ports $name 1
  }
  set channel [open $file w]
  set figures {}
  dict for {corner pins} [clock_arrivals $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set worst 0.0
    set worst_pin ""
    set port_count 0
    dict for {pin time} $pins {
      set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $ports $instance]} {
        continue
      }
      incr port_count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $pin
      }
    }
    puts $channel [format "%s: %d registers, latency mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
      $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    puts $channel [format "%s: %d port registers, farthest from the mean %.1f ps (%s)" \
      $corner $port_count $worst $worst_pin]
    lappend figures latency_${corner}_ps [format %.1f $mean] spread_${corner}_ps [format %.1f [expr {$high - $low}]] \
      port_offset_${corner}_ps [format %.1f $worst]
  }
  close $channel
  return $figures
}

# Give a block's insertion delay from its timing view, in ps
proc clock_view_insertion {lib} {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock_view_insertion: $lib is not in ps"
  }
  # The table's first entry is at the sharpest clock edge
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.eE]+)} $text -> delay]} {
    error "clock_view_insertion: $lib has no max_clock_tree_path"
  }
  return $delay
}

# List every register clock pin but the clock gates'
proc clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match ICG* [get_name [[$pin instance] cell]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the mean rising arrival of clk at some pins at one corner, in ps
# A sample of at most 400 pins, evenly drawn, stands for a long list. The pins are
# objects, since bus indices in names read as patterns.
proc clock_mean_arrival {corner pins} {
  set head "(clk ^) r "
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 [lindex $pins $index]]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_mean_arrival: no arrival of clk at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Give the rising arrival of clk at one pin at one corner, in ps, or nothing for a pin
# of another clock
proc clock_pin_arrival {corner pin} {
  set head "(clk ^) r "
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Bring the port registers within target ps of the registers' mean arrival at one corner
# Each leaf buffer is judged by the mean offset of the port registers that it drives.
# A late leaf buffer takes its input one tree level up, an early one gets a delay buffer
# in front. Moving single registers up loaded the upper tree nets so much that the whole
# tree came later (engine-28). Leaves behind a clock gate stay. Returns the number of
# leaf buffers changed.
proc clock_balance_ports {corner target delay_cell} {
  set block [ord::get_db_block]
  set mean [clock_mean_arrival $corner [clock_register_pins]]
  set leaves {}
  foreach name [clock_port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival $corner [get_pins [string map {[ \\[ ] \\]} $name]/CLK]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$arrival eq "" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [expr {$arrival - $mean}]
  }
  set changed 0
  dict for {leaf offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= $target} {
      continue
    }
    set buffer [$block findInst $leaf]
    set input [$buffer findITerm A]
    if {$offset > 0} {
      set feed [[$input getNet] getFirstOutput]
      if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
        continue
      }
      $input disconnect
      $input connect [[[$feed getInst] findITerm A] getNet]
      set how "fed one level up"
    } else {
      set index [incr ::clock_port_delays]
      insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $leaf]/A] -buffer_cell $delay_cell \
        -buffer_name clock_port_delay_$index -net_name clock_port_delay_${index}_net
      set how "behind a delay buffer"
    }
    puts [format "flow: leaf %s with %d port registers at %+.1f ps from the mean at %s, %s" \
      $leaf [llength $offsets] $offset $corner $how]
    incr changed
  }
  return $changed
}
