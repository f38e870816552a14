# Synthesis script

# Read the run's settings
array set setting {blackbox {} keep {} resets {} sdc_dir {} lefs {} threads 1 effort high}
array set setting $argv
foreach key {top out sdc files libs} {
    if {![info exists setting($key)]} {
        error "synth.tcl: the setting '$key' is missing"
    }
}
file mkdir $setting(out)
puts "synth: $setting(top) into $setting(out)"

# Pin the thread count
set_thread_count $setting(threads)

# Read the cells, the macros' Liberty last
puts "synth: reading [llength $setting(libs)] Liberty files"
read_liberty {*}$setting(libs)
if {[llength $setting(lefs)]} {
    read_lef {*}$setting(lefs)
}

# Bar cells that layout or scan can't use
# DFFHQx4 has no scan twin, and the x1p sizes have poor pin access, so both
# are barred in layout too. Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Keep registers by name and polarity
if {[llength $setting(resets)]} {
    set_reset_inputs $setting(resets)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units for counts and floorplan regions
foreach module $setting(keep) {
    set_keep_hierarchy $module
}

# Read the RTL
set options {}
foreach module $setting(blackbox) {
    lappend options -blackbox $module
}
read_rtl -top $setting(top) {*}$options {*}$setting(files)
link_design

# Read the constraints
if {$setting(sdc_dir) ne ""} {
    read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
} else {
    read_sdc $setting(sdc)
}

# Count port budgets from the registers' clock edge
# The constraints measure port delays from the mean clock arrival after the
# tree, so a zero network latency keeps synthesis from charging the tree's
# depth to every output.
set_clock_latency 0 [all_clocks]

# Keep the clock gates that the wrapper places
set gates [get_cells -quiet -hierarchical *u_icg]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -effort $setting(effort) -stages $setting(out)/stages

# Write the netlist and reports
write_netlist -flat -paths $setting(out)/netlist.v
write_register_record -flat $setting(out)/registers.tsv
report_results > $setting(out)/results.txt
report_cell_usage > $setting(out)/cells_by_module.txt
report_cell_usage -flat > $setting(out)/cells.txt
report_estimate > $setting(out)/estimate.txt
report_checks -path_count 20 > $setting(out)/paths.txt
report_self_check > $setting(out)/self_check.txt

# Count cells by threshold voltage
set flavours [dict create L 0 SL 0 R 0 SRAM 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours macro
    }
}
set standard [expr {[dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours R] + [dict get $flavours SRAM]}]
set channel [open $setting(out)/vt.txt w]
dict for {flavour count} $flavours {
    puts $channel "$flavour $count"
}
if {$standard > 0} {
    set share [expr {100.0 * [dict get $flavours SL] / $standard}]
    puts $channel [format "slvt_share_pct %.2f" $share]
}
close $channel
puts "synth: cells by flavour $flavours"
