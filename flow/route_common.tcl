# Route steps of both levels

# Count the markers in a report of the router's checker
proc count_markers {file} {
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Add names and values to the summary of a stage
# Setup slack that the routed repair rounds aim to keep with crosstalk
# counted, in ps, for the difference between the router's extraction and
# sign-off's
set routed_setup_margin 5

proc add_to_summary {stage args} {
  set out [open $::build/reports/${stage}_summary.rpt a]
  foreach {name value} $args {
    puts $out "$name $value"
  }
  close $out
}

# Report the routed timing of a stage at both corners, and the slew,
# capacitance and fanout limits when asked
proc report_routed {stage limits} {
  report_crosstalk $stage
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::build/reports/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::build/reports/${stage}_hold_$corner.rpt
  }
  if {$limits} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::build/reports/${stage}_limits.rpt
  }
  report_stage $stage
}

# Route in detail on the saved guides, and save before the extraction,
# which drops the router's patches. Gives the count of router markers.
proc route_detail {limits} {
  detailed_route -output_drc $::build/reports/droute_drc.rpt -verbose 1
  set violations [count_markers $::build/reports/droute_drc.rpt]
  puts "router violations $violations"
  save_stage droute

  # Extract and report
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/droute.spef
  report_routed droute $limits
  return $violations
}

# Start a round of repair on a routed stage and its parasitics. Gives each
# cell's master and place, to find the nets that the repair touches.
proc start_eco {from} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$from.spef
  }
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Route again the nets of the router's markers as well, with another seed
  # of the router's choices. A marker between a net and a register file pin
  # stayed through both rounds when its net was routed again with the same
  # seed, which took the same way back into it.
  set ::marker_nets {}
  set markers [open $::build/reports/${from}_drc.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $markers]] {
    if {![string match net:* $name]} {
      lappend ::marker_nets $name
    }
  }
  close $markers
  set ::marker_nets [lsort -unique $::marker_nets]
  set ::eco_round [expr {$from eq "droute" ? 0 : 1}]
  global_route -start_incremental
  return $places
}

# End a round of repair: route again every net of a cell that was added,
# moved or resized, then check, save, extract and report the stage
proc end_eco {to before limits} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name $::marker_nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "no net $name of a router marker"
    }
    dict set touched $name $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair touched [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $::build/reports/${to}_congestion.rpt
  set seed [expr {[llength $::marker_nets] ? [list -or_seed [incr ::eco_round]] : {}}]
  detailed_route -output_drc $::build/reports/${to}_drc.rpt -verbose 1 {*}$seed
  check_placement -verbose -report_file_name $::build/reports/${to}_placement.rpt

  # Count what the router and the antenna rules leave
  set violations [count_markers $::build/reports/${to}_drc.rpt]
  set antennas [check_antennas -report_file $::build/reports/${to}_antenna.rpt]
  puts "router violations $violations, antenna violations $antennas"
  save_stage $to

  # Extract and report
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$to.spef
  report_routed $to $limits
  add_to_summary $to router_violations $violations antenna_violations $antennas
}
