# Detailed placement and repair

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

# Add the spare groups, then legalize the stitched netlist
add_spares
detailed_placement

# Repair slew and load. The repair leaves the loads of a port under case
# analysis alone, so scan_en is freed for it to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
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
