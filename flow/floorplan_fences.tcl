# Top floorplan with its fences

source $::env(FLOW_DIR)/floorplan.tcl

proc to_dbu {box} {
  lmap value $box { expr {round($value * $::dbu)} }
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Leave the rows beside the first bank to the routes across it. The
# blockages are soft, so that legalization can still put a repair buffer there.
foreach box $through_rows {
  set blockage [odb::dbBlockage_create $block {*}[to_dbu $box]]
  $blockage setSoft
}
puts "kept [llength $through_rows] row areas beside the first bank for routes"

# Match instance names without the escapes of the netlist's bus indices
proc by_pattern {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Take the logic that feeds pins, back to registers and ports or over so many
# levels, and the cells that macros drive, without registers, clock gates and
# macros
proc cone_cells {cone_to levels loads_of} {
  set names [dict create]
  foreach pattern $cone_to {
    foreach cell [get_fanin -to [get_pins $pattern] -only_cells -levels $levels] {
      dict set names [get_full_name $cell] 1
    }
  }
  foreach macro $loads_of {
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    foreach cell [get_fanout -from $outputs -only_cells -levels 1] {
      dict set names [get_full_name $cell] 1
    }
  }
  set found {}
  foreach name [dict keys $names] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Fence each group of cells. A fence with a density grows west from its
# edge until its cells fill that share of it, and one with a size is a
# square at the middle of its area.
foreach fence $fences {
  lassign $fence name patterns cone_to loads_of levels density size box
  set members [by_pattern $patterns]
  if {[llength $members] == 0} {
    error "fence $name holds no instance of $patterns"
  }
  if {$cone_to ne "" || $loads_of ne ""} {
    lappend members {*}[cone_cells $cone_to $levels $loads_of]
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [area_um2 $inst]}]
  }
  lassign $box x0 y0 x1 y1
  if {$density > 0} {
    set x0 [expr {$x1 - $area / $density / ($y1 - $y0)}]
  } elseif {$size > 0} {
    set x0 [expr {($x0 + $x1 - $size) / 2}]
    set y0 [expr {($y0 + $y1 - $size) / 2}]
    set x1 [expr {$x0 + $size}]
    set y1 [expr {$y0 + $size}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[to_dbu [list $x0 $y0 $x1 $y1]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s holds %d instances, %.1f um2, in %.2f %.2f %.2f %.2f" $name [llength $members] $area $x0 $y0 $x1 $y1]
}

save_stage floorplan
