# Pin shapes of a level, from its abstract or its routed DEF

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)

# Read the abstract as a macro, or the routed DEF as the design
set shapes {}
set terminals {}
if {$::env(SOURCE) == "lef"} {
  read_lef $::env(ABSTRACT)
  set master [[ord::get_db] findMaster $level]
  if {$master == "NULL"} {
    error "$::env(ABSTRACT) has no macro $level"
  }
  set size [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    dict set terminals [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
} else {
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
  foreach bterm [$block getBTerms] {
    dict set terminals [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Join shapes of one pin that abut along a strap, so that a strap stated as
# several pins reads as one shape
proc join_shapes {shapes} {
  foreach axis {vertical horizontal} {
    set groups {}
    foreach shape $shapes {
      lassign $shape name layer x0 y0 x1 y1
      if {$axis == "vertical"} {
        dict lappend groups [list $name $layer $x0 $x1] [list $y0 $y1]
      } else {
        dict lappend groups [list $name $layer $y0 $y1] [list $x0 $x1]
      }
    }
    set shapes {}
    dict for {key spans} $groups {
      lassign $key name layer low high
      set joined {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {[llength $joined] && $start <= [lindex $joined end 1]} {
          lset joined end 1 [expr {max($end, [lindex $joined end 1])}]
        } else {
          lappend joined $span
        }
      }
      foreach span $joined {
        lassign $span start end
        if {$axis == "vertical"} {
          lappend shapes [list $name $layer $low $start $high $end]
        } else {
          lappend shapes [list $name $layer $start $low $end $high]
        }
      }
    }
  }
  return $shapes
}

# Write one line a shape, in um, sorted for a plain diff
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
# The supply pins go to a listing of their own, since an abstract may state
# a strap as the parts of it under the next level's straps
set lines {}
set supply_lines {}
foreach shape [join_shapes $shapes] {
  lassign $shape name layer x0 y0 x1 y1
  lassign [dict get $terminals $name] direction use
  set line "$name $direction $use $layer [um $x0] [um $y0] [um $x1] [um $y1]"
  if {$use in {POWER GROUND}} {
    lappend supply_lines $line
  } else {
    lappend lines $line
  }
}
set out [open $::env(SHAPES) w]
puts $out "size [um [lindex $size 0]] [um [lindex $size 1]]"
puts $out "pins [dict size $terminals]"
foreach line [lsort -dictionary $lines] {
  puts $out $line
}
close $out
set out [open $::env(SUPPLY_SHAPES) w]
foreach line [lsort -dictionary $supply_lines] {
  puts $out $line
}
close $out
puts "wrote [llength $lines] signal pin shapes to $::env(SHAPES) and [llength $supply_lines] supply pin shapes to $::env(SUPPLY_SHAPES), of [dict size $terminals] pins"
