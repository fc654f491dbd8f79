# Top global route after the clock tree

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
read_top cts 1
set_global_routing_layer_adjustment $signal_layers 0.25
# M6 and M7 hold no cell pins, and over the first bank M6 alone carries the
# nets across it. Reserve less of them.
set_global_routing_layer_adjustment M6-M7 0.15

# Route globally and keep the overflow map. The detailed route starts only
# from a route without overflow.
global_route -allow_congestion -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# Report both corners on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/groute_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/groute_hold_$corner.rpt
}
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_stage groute

save_stage groute
