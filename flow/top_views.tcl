# Top views for the hand-off

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set view $::env(VIEW)

if {$view == "lef"} {
  read_db $::env(DATABASE)

  # Write the abstract, blocking every layer the top uses
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  puts "wrote $::env(VIEW_FILE)"
} else {
  # Read one corner alone, the partition's view of the same corner with it
  set kit_corner [dict get {slow SS typical TT fast FF} $view]
  foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)

  # Time the built tree on the sign-off extraction, from the constraints
  # without the driving cells, which write_timing_model would count into
  # every arc
  read_spef $::env(PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  # Write the timing model
  report_checks -path_delay max -digits 1 > $build/reports/views_${view}_setup.rpt
  report_checks -path_delay min -digits 1 > $build/reports/views_${view}_hold.rpt
  write_timing_model -library_name ${level}_$view -cell_name $level $::env(VIEW_FILE)

  # List the delay that the model misses on each port. write_timing_model
  # leaves out the arcs between two outputs of a cell (a full adder's carry
  # to its sum), so each port's slack is taken with and without them.
  proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
      dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
  }
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  set with_arcs [port_slacks $ports]
  set output_arcs 0
  foreach lib_cell [get_lib_cells */*] {
    set pairs {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      if {$from ne "NULL" && $to ne "NULL" && [get_property $from direction] == "output" && [get_property $to direction] == "output"} {
        lappend pairs [list [get_name $from] [get_name $to]]
      }
    }
    if {![llength $pairs]} {
      continue
    }
    set cells [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]
    foreach pair [lsort -unique $pairs] {
      if {[llength $cells]} {
        set_disable_timing -from [lindex $pair 0] -to [lindex $pair 1] $cells
        incr output_arcs [llength $cells]
      }
    }
  }
  set without_arcs [port_slacks $ports]
  set out [open $::env(ARC_DELAYS) w]
  puts $out "# Slack in ps that $level's ports lose at $kit_corner to $output_arcs arcs between cell outputs: port setup hold"
  dict for {port slacks} $with_arcs {
    set missed {}
    foreach with $slacks without [dict get $without_arcs $port] {
      lappend missed [expr {[string is double -strict $with] && [string is double -strict $without] && abs($with) < 1e20 && abs($without) < 1e20 ? $without - $with : 0}]
    }
    if {[lindex $missed 0] > 0.05 || [lindex $missed 1] > 0.05} {
      puts $out "$port [format %.2f [lindex $missed 0]] [format %.2f [lindex $missed 1]]"
    }
  }
  close $out
  puts "wrote $::env(VIEW_FILE) and $::env(ARC_DELAYS) at $kit_corner"
}
