# Floorplan stage

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl

# Read the netlist and its constraints
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints 0

# Hold the revision bits' ties and gates as synthesized. The placement's
# repair removed three of the eight ties, whose gates a neighbour's tie then
# served, so that a revision change would no longer be one connection a bit.
set revision_cells [get_cells -quiet -hierarchical *u_revision_bit*]
if {[llength $revision_cells]} {
  set_dont_touch $revision_cells
}
puts "held [llength $revision_cells] revision bit cells"

# Make the die, the rows and the tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros where the plan puts them
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Hold groups of cells in their regions
set dbu [$block getDbUnitsPerMicron]
foreach region_plan $regions {
  lassign $region_plan name patterns box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      error "region $name holds no instance of $pattern"
    }
    incr members $found
  }
  puts "region $name holds $members instances of $patterns"
}

# Keep cells out of the channels between partitions
foreach box $blockages {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Cut the rows round the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Build the power grid
source $::env(FLOW_DIR)/grid_$::env(LEVEL).tcl
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/floorplan_grid_$net.rpt
}

# Place the pins in the planned order
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Check that the macros lie in the core, apart and in a planned orientation
set core [$block getCoreArea]
set placed {}
foreach place $macro_places {
  lassign $place name x y orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] != $orient || ![$inst isPlaced]} {
    error "macro $name is [$inst getPlacementStatus] [$inst getOrient], planned $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend placed $name $box
}
puts "checked [llength $macro_places] macros"
report_design_area

save_stage floorplan
