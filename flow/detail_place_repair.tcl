# Detailed placement, repair and setup repair

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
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

# Legalize the stitched netlist
detailed_placement

# Repair slew and load. The repair leaves the loads of a port under case
# analysis alone, so scan_en is freed for it to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# Repair setup on the placed wires. R1 reaches the checkpoint words across the
# first bank after logic that it shares with the speculative map, and the
# gates left on those nets by synthesis are too weak for 50 to 75 um of wire.
# Pins and logic are kept as synthesized.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
report_design_area

save_stage place
write_def $build/place.def
write_verilog $build/place.v
