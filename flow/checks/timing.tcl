# Flat timing and clock tree figures

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
set_thread_count $::env(CHECK_THREADS)
puts "timing: $design $mode $corner"

# Fail on a missing input before any reading starts
foreach variable {CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC} {
  foreach file $::env($variable) {
    if {![file exists $file]} {
      error "missing input $file ($variable)"
    }
  }
}

# Read the corner's cells and every level's netlist
# The SRAM macro has a typical view only, so it is timed by that view at every
# corner with the 10 % derate of the constraints.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
  puts "timing: netlist $netlist"
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell is in no Liberty file and no netlist"
}

# Find the hardened blocks by their module
set blocks {}
if {$::env(CHECK_BLOCK) ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(CHECK_BLOCK)} {
      lappend blocks [get_full_name $cell]
    }
  }
  if {[llength $blocks] != $::env(CHECK_BLOCK_COUNT)} {
    error "found [llength $blocks] instances of $::env(CHECK_BLOCK), expected $::env(CHECK_BLOCK_COUNT)"
  }
}
puts "timing: [llength [get_cells -hierarchical *]] instances, [llength $blocks] of them blocks"

# Read the parasitics of the top and of each block instance
proc read_top_parasitics {} {
  read_spef $::env(CHECK_SPEF)
}
read_top_parasitics
puts "timing: parasitics $::env(CHECK_SPEF)"
foreach block $blocks {
  read_spef -path $block $::env(CHECK_BLOCK_SPEF)
}
if {[llength $blocks] > 0} {
  puts "timing: parasitics $::env(CHECK_BLOCK_SPEF) on each block"
}

# Read the mode's constraints on the built clock tree
# The port budgets in the constraints take the mean clock arrival, which needs the
# tree's parasitics first. Port loads set by the constraints are timed only after
# the top's parasitics are read again.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_top_parasitics

# Fail on a driver with loads but no parasitics
# Outputs that drive nothing, such as unused adder carries, stay unannotated.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listed 0
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    incr listed
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      puts "timing: no parasitics on $name"
    }
  }
}
if {$listed != 2} {
  error "the annotation report has no counts of unannotated drivers"
}

# Give a slack or a sum of slacks in ps
proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Count the endpoints with negative slack and name the worst path
proc slack_figures {type prefix} {
  set ends [find_timing_paths -path_delay $type -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set figures [list ${prefix}_wns_ps [in_ps [sta::worst_slack_cmd $type]] \
    ${prefix}_tns_ps [in_ps [sta::total_negative_slack_cmd $type]] ${prefix}_violations [llength $ends]]
  set worst [lindex [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst pin]]
    lappend figures ${prefix}_worst_from $start ${prefix}_worst_to $end
  }
  return $figures
}

# Report setup and hold with the worst paths
set figures [list design $design mode $mode corner $corner blocks [llength $blocks] unannotated_drivers $unannotated]
lappend figures {*}[slack_figures max setup] {*}[slack_figures min hold]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} \
  > $out/hold.rpt

# Read the clock-path slew limits that the constraints set
# A limit with -clock_path and no clock list holds for every clock.
set slew_limits {}
foreach sdc $::env(CHECK_SDC) {
  set channel [open $sdc r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> limit]} {
      error "unparsed clock slew limit in $sdc: $line"
    }
    set clocks {*}
    if {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      set clocks $names
    }
    foreach clock $clocks {
      dict set slew_limits $clock $limit
    }
  }
}

# Walk each clock's tree from its source through buffers, gates and muxes
# Every pin that the timer marks as part of a clock network is visited, down to the
# clock pins of the registers and macros of every level. A generated clock's tree
# is walked from its own source, where its master's walk stops.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
set clock_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit ""
  foreach {pattern value} $slew_limits {
    if {[string match $pattern $name]} {
      set limit $value
    }
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend frontier {*}[$source vertices]
  }
  set seen {}
  set tree_pins 0
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  set latencies {}
  while {[llength $frontier] > 0} {
    set vertex [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set pin [$vertex pin]
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.1f" $pin_name $slew]
    }

    # Take a register's clock pin as a sink of the tree, midway between early and late
    # Clock gates and macros are no sinks.
    if {[get_property $pin is_register_clock]} {
      set cell [get_cells -of_objects $pin]
      if {![string match ICG* [get_property $cell ref_name]] && ![get_property $cell is_macro]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early ne "" && $late ne ""} {
          lappend latencies [expr {($early + $late) / 2.0 - $rise}]
        }
      }
    }
    if {[dict exists $clock_sources $pin_name] && [dict get $clock_sources $pin_name] ne $name} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set next [$edge to_pin]
      if {[sta::is_clock $next]} {
        lappend frontier {*}[$next vertices]
      }
    }
    $edges finish
  }
  if {[llength $latencies] == 0} {
    error "clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  lappend clock_lines [list clock $name sinks [llength $latencies] tree_pins $tree_pins \
    latency_min_ps [format %.1f $low] latency_mean_ps [format %.1f $mean] latency_max_ps [format %.1f $high] \
    spread_ps [format %.1f [expr {$high - $low}]] \
    slew_max_ps [format %.1f $worst_slew] slew_max_pin $worst_pin \
    slew_limit_ps [expr {$limit eq "" ? "none" : $limit}] slew_over [llength $over]]
  if {[llength $over] > 0} {
    set channel [open $out/clock_slew_$name.rpt w]
    puts $channel [join $over "\n"]
    close $channel
  }
}

# Report the path skew of each clock as the timer sees it
report_clock_skew -digits 1 > $out/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out/clock_skew.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt

# Write the figures
set channel [open $out/timing.txt w]
foreach {key value} $figures {
  puts $channel "$key $value"
  puts "timing: $key $value"
}
close $channel
set channel [open $out/clocks.txt w]
foreach line $clock_lines {
  set name [lindex $line 1]
  foreach {key value} [lrange $line 2 end] {
    puts $channel "clock $name $key $value"
  }
  puts "timing: $line"
}
close $channel
puts "timing: done"
