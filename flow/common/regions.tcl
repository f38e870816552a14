# Placement regions

# List the instances under any of the given name prefixes
# A flat netlist joins the hierarchy with a dot, a hierarchical one with a slash.
proc region_members {prefixes} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first "$prefix." $inst_name] == 0 || [string first "$prefix/" $inst_name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "no instance lies under $prefixes"
  }
  return $members
}

# Sum the area of instances in um2, counting each plain flop at its scan twin's size
proc region_area {members} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Make a fence of one or more boxes and put the instances into its group
# The placer keeps every other cell out of a region that holds cells, whatever its type,
# so the boxes must hold the members alone and leave rows for the rest.
proc region_create {name boxes members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "flow: region %s of %d boxes, %.1f um2, holds %d instances" \
    $name [llength $boxes] $area [llength $members]]
  return $area
}
