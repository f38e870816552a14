# Placed timing and congestion

source [file dirname [info script]]/open.tcl
source $::env(FLOW_SETTINGS)
flow_open_stage 6_detail_place
set block [ord::get_db_block]
set figures {}

# Give a slack in ps
proc slack_ps {type} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $type]]]
}
proc tns_ps {} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# List the worst paths by endpoint: slack, cells between the registers, start and end
proc worst_paths {file count} {
  set channel [open $file w]
  puts $channel [format "%9s %6s  %s" slack_ps cells "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash > 0} {
        set inst [string range $name 0 [expr {$slash - 1}]]
        if {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
    }
    puts $channel [format "%9.1f %6d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [expr {max(0, [llength $cells] - 2)}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  close $channel
}

# Count the cells
set figures [flow_cell_figures]

# Report timing on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $results/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/placed_drv.rpt
lappend figures wns_ps [slack_ps max] tns_ps [tns_ps] hold_ps [slack_ps min]
worst_paths $results/placed_paths.txt 20

# Estimate the congestion by a global route
# The router writes its congestion report only where it finds congestion, so an old
# report is removed first.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
file delete -force $results/congestion.rpt
global_route -allow_congestion -congestion_report_file $results/congestion.rpt
set overflow 0
set edges 0
if {[file exists $results/congestion.rpt]} {
  set channel [open $results/congestion.rpt r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow [expr {$usage - $capacity}]
      incr edges
    }
  }
  close $channel
}
lappend figures overflow_tracks $overflow overflow_edges $edges
estimate_parasitics -global_routing
lappend figures routed_wns_ps [slack_ps max] routed_tns_ps [tns_ps]
worst_paths $results/routed_paths.txt 20
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $results/routed_setup.rpt

# Write the figures
set channel [open $results/figures.txt w]
foreach {key value} $figures {
  puts $channel "$key $value"
  puts "flow: $key $value"
}
close $channel
