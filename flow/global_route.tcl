# Top global route after the clock tree

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
read_top cts 1
set_global_routing_layer_adjustment $signal_layers 0.25
# M6 and M7 hold no cell pins, so their reserve is only for vias. Over the
# first bank M6 alone carries the nets across it, on straight wires with vias
# at the bank's edges alone, and the detailed route fills it to 9 tracks in 10.
set_global_routing_layer_adjustment M6-M7 0.15
set_global_routing_layer_adjustment M6 0.10

# Route globally and keep the overflow map, which the router writes only
# where there is overflow, so an old one is removed first. The detailed
# route starts only from a route without overflow.
file delete $build/reports/groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# Delay each input whose loads all miss hold at FF on these routes with one
# hold cell at its pin, ahead of the port buffer, which then drives the wire.
# The write-back registers of W1 see their clock about 27 ps later here than on
# the tree's estimates, so the repair at the tree leaves them short. A hold
# cell at each load would add its wire to the crowded rows beside the banks.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc endpoint_slacks {corner side} {
  with_output_to_variable text {
    report_checks -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
  }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} [string trim $line] -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}
set fast_hold [endpoint_slacks fast min]
set slow_setup [endpoint_slacks slow max]
set port_delays {HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 37 HB3xp67_ASAP7_75t_R 45 HB4xp67_ASAP7_75t_R 53}
unset_dont_use $hold_cells
global_route -start_incremental
set index 0
set port_holds {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk}} {
    continue
  }
  set least ""
  set setup ""
  foreach pin [get_fanout -from $port -endpoints_only] {
    set pin_name [get_full_name $pin]
    if {![dict exists $fast_hold $pin_name]} {
      set least ""
      break
    }
    set slack [dict get $fast_hold $pin_name]
    set least [expr {$least == "" ? $slack : min($least, $slack)}]
    if {[dict exists $slow_setup $pin_name]} {
      set slack [dict get $slow_setup $pin_name]
      set setup [expr {$setup == "" ? $slack : min($setup, $slack)}]
    }
  }
  if {$least == "" || $least >= 0 || ($setup != "" && $setup < 150)} {
    continue
  }
  foreach {cell delay} $port_delays {
    if {$delay >= 5 - $least} {
      break
    }
  }
  set net [get_nets -of_objects $port]
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  set location [lmap value [lrange [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] 0 1] { expr {$value / double($dbu)} }]
  set hold [insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name ${hold_prefix}_port_$index -net_name ${hold_prefix}_port_$index]
  dict set port_holds $name [get_full_name $hold]
  incr index
}
puts "put hold cells at $index input ports"

# Take the next larger hold cell where the loads still miss. With a single
# load next to it, the smallest cell gives about 17 ps at FF, not 30.
set sizes [dict keys $port_delays]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set fast_hold [endpoint_slacks fast min]
  set larger 0
  dict for {name hold} $port_holds {
    set least [tcl::mathfunc::min {*}[lmap pin [get_fanout -from [get_ports $name] -endpoints_only] { dict get $fast_hold [get_full_name $pin] }]]
    set size [lsearch $sizes [get_property [get_cells $hold] ref_name]]
    if {$least < 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells $hold] [lindex $sizes [expr {$size + 1}]]
      incr larger
    }
  }
  puts "took a larger hold cell at $larger input ports"
  if {!$larger} {
    break
  }
}
set_dont_use $hold_cells

# Repair slew and setup on the global routes with crosstalk counted, so that
# the nets into the partitions are cut and driven by the routes that they
# take. Left to the routed rounds, each round's noise cures put about 250
# buffers on those nets, whose new routes then missed setup by up to 160 ps.
# Hold the H-tree's nets: the repair took its trunk and arms for long wires
# and put five buffers ahead of each tap, 150 ps of insertion.
set tree_nets {}
foreach name $htree_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $tree_nets]
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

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
