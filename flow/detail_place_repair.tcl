# Detailed placement, repair and setup repair

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
source $::env(FLOW_DIR)/spares.tcl
read_stage scan_stitch
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports where the level's budgets count a buffer at each one
if {$port_buffer != ""} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

# Pull the checkpoint words that global placement left outside the channel
# back between the banks, at their own height. Since the restore bank select
# stands in the channel, a few dozen of them drift west of the first bank or
# past the second bank's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $word_channel { expr {round($value * $dbu)} }] channel_low channel_high
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![tcl::mathop::+ {*}[lmap pattern $checkpoint_words { string match $pattern $name }]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x < $channel_low} {
    $inst setLocation $channel_low $y
    incr moved
  } elseif {$x + $width > $channel_high} {
    $inst setLocation [expr {$channel_high - $width}] $y
    incr moved
  }
}
puts "moved $moved checkpoint words into the channel"

# Move the cells beside the first bank on its far side whose nets mostly end
# east of it, where its pins are, to the middle of those pins. The word pull
# leaves the words' write-data inverters west of the bank, and each then takes
# two of the M6 tracks over the bank, where M6 is full and overflowed in the
# rows of these cells. The legalizer then puts them at the nearest free site.
set first_bank ""
foreach inst [$block getInsts] {
  set edge [[$inst getBBox] xMax]
  if {[[$inst getMaster] isBlock] && $edge <= $channel_low &&
      ($first_bank == "" || $edge > [[$first_bank getBBox] xMax])} {
    set first_bank $inst
  }
}
puts "first bank [$first_bank getName]"
proc pull_stranded_cells {} {
  set box [$::first_bank getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        || $x >= [$box xMin] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set east {}
    set east_nets 0
    set west 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set far {}
      set near 0
      foreach other [$net getITerms] {
        if {[$other getInst] == $inst} {
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        if {$other_x > $middle} {
          lappend far [list $other_x $other_y]
        } else {
          incr near
        }
      }
      if {[llength [$net getBTerms]]} {
        incr near
      }
      if {[llength $far] && !$near} {
        lappend east {*}$far
        incr east_nets
      } elseif {$near && ![llength $far]} {
        incr west
      }
    }
    if {$east_nets > $west} {
      set mean_x [expr {[tcl::mathop::+ {*}[lmap pin $east { lindex $pin 0 }]] / [llength $east]}]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap pin $east { lindex $pin 1 }]] / [llength $east]}]
      $inst setLocation [expr {round($mean_x)}] [expr {round($mean_y)}]
      incr moved
    }
  }
  puts "moved $moved cells from west of the first bank to their loads and drivers east of it"
  return $moved
}
pull_stranded_cells

# Add the spare groups once the words and stranded cells stand where they
# belong, so that no group takes the channel's room from the words, then
# legalize the stitched netlist
add_spares
detailed_placement

# Repair slew and load. The repair leaves the loads of a port under case
# analysis alone, so scan_en is freed for it to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
pull_stranded_cells
detailed_placement

# Repair setup on the placed wires. R1 reaches the checkpoint words across the
# first bank after logic that it shares with the speculative map, and the
# gates left on those nets by synthesis are too weak for 50 to 75 um of wire.
# Pins and logic are kept as synthesized.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
pull_stranded_cells
detailed_placement
check_placement -verbose -report_file_name $build/reports/place_placement.rpt

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
set out [open $build/reports/place_summary.rpt w]
puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $out
report_wns
report_tns
report_crosstalk place
report_design_area

save_stage place
write_def $build/place.def
write_verilog $build/place.v
