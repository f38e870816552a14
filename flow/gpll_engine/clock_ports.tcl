# The top's port registers against the clock's mean arrival

# Speed up the branches of late port registers
# The egress register's late leaves hung under chains of BUFx4 stages that drove 19 fF
# at 67 ps of slew, 50 to 69 ps a stage against 36 on the BUFx8 and BUFx12f branches
# beside them (engine-31), and feeding such a leaf one level up took off only 3 ps.
# Each round finds the port registers later than the target after the mean, and on the
# clock path of each gives the slowest buffer or clock gate below the tree's top the next
# stronger cell, one stage a branch a round. The root and the balance buffers stay.
proc clock_stage_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_stage_delay {corner iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 0.0
  }
  set out [clock_pin_arrival $corner $pin]
  set in [clock_pin_arrival $corner [get_pins -quiet $name/[clock_stage_input [$iterm getInst]]]]
  if {$out eq "" || $in eq ""} {
    return 0.0
  }
  return [expr {$out - $in}]
}

proc clock_upsize_late_ports {corner target stronger} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mean [clock_mean_arrival $corner [clock_register_pins]]
  set chosen {}
  set late 0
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
    if {$arrival eq "" || $arrival - $mean <= $target} {
      continue
    }
    incr late
    # Walk up the buffers of the register's branch, up to a clock gate, the clock pin or
    # a buffer that the flow placed itself
    set net [$iterm getNet]
    set slowest ""
    set slowest_delay 0.0
    for {set level 0} {$level < 16} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master] || [string match clock_* [$buffer getName]]} {
        break
      }
      if {[dict exists $stronger $master]} {
        set delay [clock_stage_delay $corner $driver]
        if {$delay > $slowest_delay} {
          set slowest $buffer
          set slowest_delay $delay
        }
      }
      set net [[$buffer findITerm [clock_stage_input $buffer]] getNet]
    }
    if {$slowest ne ""} {
      dict set chosen [$slowest getName] $slowest
    }
  }
  dict for {name buffer} $chosen {
    set master [[$buffer getMaster] getName]
    $buffer swapMaster [$db findMaster [dict get $stronger $master]]
    puts "flow: clock buffer $name from $master to [dict get $stronger $master]"
  }
  puts [format "flow: %d port registers more than %.1f ps after the mean at %s, %d clock buffers made stronger" \
    $late $target $corner [dict size $chosen]]
  return [dict size $chosen]
}

# Each cell's next stronger one; the builder's buffers end at BUFx12f, and a clock gate
# at the head of a late branch (ICGx1 as synthesis gives it) is made stronger too, since
# the feeder's gated ingress registers were still 36.8 ps late with every buffer above
# them at BUFx12f (engine-34).
set port_stronger {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
}
# The shared procedure clock_balance_ports counts a clock gate whose enable comes from
# a port as a port register; the feeder's ingress gate, early by the depth of its branch,
# got a delay buffer in front of its leaf, and all the ingress registers behind it came
# 33 ps later (engine-35). Here only the flops count. A late leaf is fed one level up,
# unless move_late is 0, and an early one gets a delay buffer in front.
proc clock_balance_port_flops {corner target delay_cell {move_late 1}} {
  set block [ord::get_db_block]
  set mean [clock_mean_arrival $corner [clock_register_pins]]
  set leaves {}
  foreach name [clock_port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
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
    if {abs($offset) <= $target || ($offset > 0 && !$move_late)} {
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
    puts [format "flow: leaf %s with %d port flops at %+.1f ps from the mean at %s, %s" \
      $leaf [llength $offsets] $offset $corner $how]
    incr changed
  }
  return $changed
}

