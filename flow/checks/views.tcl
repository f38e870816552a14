# Hand-off views read back

source [file dirname [info script]]/../common/kit.tcl
set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set failures 0

# Report one miss and count it
proc view_fail {kind path reason} {
  global level failures
  puts "check: $level $kind FAILED: $path $reason"
  incr failures
}

# Keep the files that exist and hold something
proc view_present {kind paths} {
  set present {}
  foreach path $paths {
    if {![file exists $path]} {
      view_fail $kind $path "is missing"
    } elseif {[file size $path] == 0} {
      view_fail $kind $path "is empty"
    } else {
      lappend present $path
    }
  }
  return $present
}

# Run one read, counting an error as a miss
proc view_read {kind path script} {
  if {[catch {uplevel #0 $script} message]} {
    view_fail $kind $path "does not read: [lindex [split $message "\n"] 0]"
    return 0
  }
  return 1
}

# List the paths of one kind of view
proc view_paths {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  return $::env($variable)
}

# Read the kit and the views of a block that the level places
# The physical netlist is linked against the abstracts alone, because the reader joins
# only the supply pins that a Liberty cell declares, and the SRAM's Liberty declares none.
kit_read_lefs
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
  read_lef $::env(CHECK_BLOCK_LEF)
}
if {$part ne "physical"} {
  kit_read_liberty SS
  if {[info exists ::env(CHECK_BLOCK_LIB)]} {
    read_liberty $::env(CHECK_BLOCK_LIB)
  }
}
set db [ord::get_db]

# Abstract and timing models
# The GDS is only looked for here, since KLayout reads it.
if {$part eq "abstract"} {
  view_present gds [view_paths CHECK_GDS]
  foreach path [view_present lef [view_paths CHECK_LEF]] {
    if {[view_read lef $path [list read_lef $path]]} {
      set master [$db findMaster $level]
      if {$master eq "NULL" || [$master getType] ne "BLOCK" || [llength [$master getMTerms]] == 0} {
        view_fail lef $path "has no block $level with pins"
      } else {
        set dbu [[$db getTech] getDbUnitsPerMicron]
        puts [format "check: %s lef %s: block of %.3f x %.3f um, %d pins" $level $path \
          [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
          [llength [$master getMTerms]]]
      }
    }
  }
  foreach path [view_present lib [view_paths CHECK_LIBS]] {
    if {[view_read lib $path [list read_liberty $path]]} {
      set cells [get_lib_cells -quiet */$level]
      set found 0
      foreach cell $cells {
        if {[file tail [get_property [get_property $cell library] filename]] eq [file tail $path]} {
          set found [llength [get_lib_pins -of_objects $cell]]
        }
      }
      if {$found == 0} {
        view_fail lib $path "has no cell $level with pins"
      } else {
        puts "check: $level lib $path: cell $level, $found pins"
      }
    }
  }
}

# Functional netlist with its parasitics and constraints
if {$part eq "netlist"} {
  set netlists [view_present netlist [view_paths CHECK_NETLIST]]
  set spefs [view_present spef [view_paths CHECK_SPEFS]]
  set sdcs [view_present sdc [view_paths CHECK_SDCS]]
  set path [lindex $netlists 0]
  if {$path ne "" && [view_read netlist $path [list read_verilog $path]] \
      && [view_read netlist $path [list link_design $level]]} {
    set cells [llength [get_cells *]]
    set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
    puts "check: $level netlist $path: $cells cells, $drivers output pins"

    # Count the drivers that each parasitics file leaves without wires
    foreach spef $spefs {
      if {[view_read spef $spef [list read_spef $spef]]} {
        sta::with_output_to_variable text {report_parasitic_annotation}
        if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
          view_fail spef $spef "gives no annotation report"
        } elseif {$missing > 0.01 * $drivers} {
          view_fail spef $spef "leaves $missing of $drivers drivers without parasitics"
        } else {
          puts "check: $level spef $spef: $missing of $drivers drivers without parasitics"
        }
      }
    }

    # Read each mode's constraints after the last, and name the clocks they leave
    foreach sdc $sdcs {
      if {[view_read sdc $sdc [list read_sdc $sdc]]} {
        set clocks {}
        foreach clock [all_clocks] {
          if {[get_property $clock is_generated]} {
            lappend clocks "[get_name $clock] generated"
          } else {
            lappend clocks "[get_name $clock] [get_property $clock period]"
          }
        }
        if {[llength $clocks] == 0} {
          view_fail sdc $sdc "defines no clock"
        } else {
          puts "check: $level sdc $sdc: clocks [join $clocks {, }]"
        }
      }
    }
  }
}

# Physical netlist with fill, taps and supply connections
if {$part eq "physical"} {
  set path [lindex [view_present physical [view_paths CHECK_PHYSICAL]] 0]
  if {$path ne "" && [view_read physical $path [list read_verilog $path]] \
      && [view_read physical $path [list link_design $level]]} {
    set block [ord::get_db_block]
    set fill 0
    set supplied 0
    set insts [$block getInsts]
    foreach inst $insts {
      set name [[$inst getMaster] getName]
      if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill
      }
      set rails {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          dict set rails [$iterm getSigType] 1
        }
      }
      if {[dict size $rails] == 2} {
        incr supplied
      }
    }
    if {$fill == 0 || $supplied < [llength $insts]} {
      view_fail physical $path "has $fill fill and tap cells and $supplied of [llength $insts] cells on both supplies"
    } else {
      puts "check: $level physical $path: [llength $insts] cells, $fill of them fill, taps and decap, all on both supplies"
    }
  }
}

if {$failures > 0} {
  puts "check: $level $part FAILED with $failures misses"
  exit 1
}
puts "check: $level $part passed"
