# Spare groups

source $::env(FLOW_DIR)/clock_port.tcl

proc microns {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Plan the groups on the placement as it stands, make them, legalize and fix
# them. Stages call this after global placement and the moves that follow it.
proc add_spares {} {
  set build $::build
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # List the placed cells, the ports, the macros and the fences for the planner
  set cells_path $build/spares_cells.txt
  set out [open $cells_path w]
  set core [$block getCoreArea]
  puts $out "core [box_microns $core]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "macro [box_microns [$inst getBBox]]"
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin != "NULL" && [string match SDFH* [$master getName]]} {
      set clock [clock_port $clock_pin]
    }
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    puts $out "cell [string map {\\ {}} [$inst getName]] [$master getName] $x $y $clock $area"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $out "pin [$bterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
  }
  foreach row [$block getRows] {
    puts $out "row [box_microns [$row getBBox]]"
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "fence [$region getName] [box_microns $box]"
    }
  }
  close $out

  # Plan the groups
  set plan_path $build/spares_plan.tcl
  exec python3 $::env(FLOW_DIR)/spares.py --cells $cells_path --settings $::env(FLOW_DIR)/$::env(LEVEL).toml \
    --tcl $plan_path --report $build/reports/spares_plan.rpt >@ stdout 2>@ stderr
  source $plan_path

  # Make each group's cells in three rows about its centre: the flops and the
  # low tie, the simple gates, the complex gates and the high tie
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set spares {}
  foreach group $spare_groups {
    lassign $group index x y clock fence
    set tag [format "%s_g%02d" $spare_prefix $index]
    set fence_group [expr {$fence eq "-" ? "NULL" : [$block findGroup $fence]}]
    set low [odb::dbNet_create $block ${tag}_lo]
    set high [odb::dbNet_create $block ${tag}_hi]
    set clock_net [$block findNet $clock]
    if {$clock_net == "NULL"} {
      error "no clock net $clock"
    }
    set rows [list {ff0 ff1 tielo} {nand2 nor2 aoi22 oai22 inv0} {xor2 ao22 inv1 buf tiehi}]
    set base_y [expr {round(($y * $dbu - 1.5 * $row_height) / $row_height) * $row_height + [$core yMin] % $row_height}]
    foreach row $rows row_index {0 1 2} {
      set masters [lmap role $row { $db findMaster [dict get $spare_masters $role] }]
      set width [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]]
      set left [expr {round(($x * $dbu - $width / 2.0) / $site_width) * $site_width}]
      foreach role $row master $masters {
        set inst [odb::dbInst_create $block $master ${tag}_$role]
        $inst setLocation $left [expr {$base_y + $row_index * $row_height}]
        $inst setPlacementStatus PLACED
        if {$fence_group != "NULL"} {
          $fence_group addInst $inst
        }
        set left [expr {$left + [$master getWidth]}]
        lappend spares $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {$role eq "tielo" && [$iterm isOutputSignal]} {
            $iterm connect $low
          } elseif {$role eq "tiehi" && [$iterm isOutputSignal]} {
            $iterm connect $high
          } elseif {[$iterm isOutputSignal]} {
            continue
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$role in $spare_tie_high} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }
    }
  }
  puts "made [llength $spare_groups] spare groups, [llength $spares] cells"

  # Legalize with the spares, then fix them. The gates and ties are also held
  # from repair, but the flops stay free, since the tree builder stops on a
  # register that is held.
  detailed_placement
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach group $spare_groups {
    set tag [format "%s_g%02d" $spare_prefix [lindex $group 0]]
    [$block findNet ${tag}_lo] setDoNotTouch 1
    [$block findNet ${tag}_hi] setDoNotTouch 1
  }

  # Report how far legalization moved each group
  set out [open $build/reports/spares_placed.rpt w]
  foreach group $spare_groups {
    lassign $group index x y clock
    set tag [format "%s_g%02d" $spare_prefix $index]
    set far 0.0
    foreach inst $spares {
      if {![string match ${tag}_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      set far [expr {max($far, $distance)}]
    }
    puts $out "$tag centre $x $y clock $clock farthest cell [format %.2f $far] um"
  }
  close $out

  global_connect
}
