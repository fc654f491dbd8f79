# Global route of the placed level, for congestion only

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
read_stage place
read_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
# M6 and M7 hold no cell pins, and over the first bank M6 alone carries the
# nets across it. Reserve less of them.
set_global_routing_layer_adjustment M6-M7 0.15

# Route once and keep the overflow map
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/route_setup.rpt
set out [open $build/reports/route_summary.rpt w]
puts $out "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $out "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $out
report_wns
report_tns
