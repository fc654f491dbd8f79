# Partition views for the top, from the final layout

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set view $::env(VIEW)
set views $::env(VIEW_DIR)
set pin_model [expr {[info exists ::env(PIN_MODEL)] ? $::env(PIN_MODEL) : "crossing"}]
if {$pin_model ni {crossing strap}} {
  error "no pin model $pin_model, only crossing or strap"
}
file mkdir $views/reports

if {$view == "lef" && $pin_model == "strap"} {
  # Write the router's own abstract, one pin a strap, for comparison
  read_stage final
  write_abstract_lef -bloat_occupied_layers $views/$level.strap.lef
  puts "wrote $views/$level.strap.lef with one pin a supply strap"
} elseif {$view == "lef"} {
  read_stage final

  # State each M5 supply strap as one pin under each top M6 strap of its net
  # that crosses it, the strap's width by the M6 strap's. The top's IR
  # analysis draws a hardened block's current at the centre of each pin
  # shape, and the top's grid joins every such crossing with a via stack, so
  # each pin sits where current enters the partition. Drawn from one pin a
  # strap, the partition's whole current entered at its middle row.
  source $::env(FLOW_DIR)/partition_straps.tcl
  source $::env(TOP_STRAPS)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bottom [$die yMin]
  set top [$die yMax]
  set spans {}
  foreach span [partition_strap_spans [dict get $partition_straps M6] [expr {double($top - $bottom) / $dbu}] $dbu] {
    lassign $span net low high
    lappend spans [list $net [expr {$bottom + $low}] [expr {$bottom + $high}]]
  }

  # Take the supply shapes off their pins. Only tall M5 shapes are straps.
  set straps {}
  set others {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lindex $shape 1] == "M5" && [$box getDY] >= 10 * [$box getDX]} {
          lappend straps $shape
        } else {
          lappend others $shape
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }

  # Add the pins, and the other shapes back as they were
  set tech [ord::get_db_tech]
  foreach shape [concat [strap_crossing_pins $straps $spans] $others] {
    lassign $shape net layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }

  # Check the written pins against the straps and the top's M6 straps
  set pins {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact $others $shape] < 0} {
          lappend pins $shape
        }
      }
    }
  }
  set counts [check_strap_pins $pins $straps $spans $bottom $top]
  puts "pin model: [dict get $counts pins] pins on [dict get $counts straps] M5 straps under [dict get $counts spans] top M6 straps,\
    [llength $others] other supply shapes kept"
  foreach net {VDD VSS} {
    set net_straps [llength [lsearch -all -exact -index 0 $straps $net]]
    set net_pins [llength [lsearch -all -exact -index 0 $pins $net]]
    puts "pin model: $net $net_pins pins on $net_straps straps"
  }

  # Write the abstract, blocking every layer the partition uses
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "wrote $views/$level.lef"
} elseif {$view == "parasitics"} {
  # Extract the routed wires from the DEF in the timer that sign-off runs,
  # with its commands. The router's own extraction gave 6% more capacitance
  # overall and up to 16% more on a net, which put the models up to 13 ps
  # off the sign-off timing.
  read_def $::env(DEF)

  # Set the via resistances on the technology, whose LEF has none. These are
  # the kit's setRC.tcl values in ohms, with V9, which it leaves out, as V8.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # Extract once and write a file for each corner, since the kit has one set
  # of extraction rules for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef $views/$level.$corner.spef
  }
  puts "wrote $views/$level.slow.spef, .typical.spef and .fast.spef"
} else {
  # Read one corner alone. With several loaded, the fast view got the slow
  # corner's clock to output, which hides hold misses at the top.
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
  read_stage final

  # Time the built tree on the extracted wires, from the constraints without
  # the driving cells, which write_timing_model would count into every arc
  read_spef $views/$level.$view.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  # Write the timing model
  report_checks -path_delay max -digits 1 > $views/reports/views_${view}_setup.rpt
  report_checks -path_delay min -digits 1 > $views/reports/views_${view}_hold.rpt
  write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_${view}_written.lib

  # The mean clock latency of the registers from the clock pin, which the
  # top balances its own registers to, since a timing view holds only the
  # earliest and latest tree paths
  set out [open $views/${level}_${view}_clock.txt w]
  puts $out "# Mean clk latency of the ${level} registers from its clock pin at $kit_corner, in ps, from the routed and extracted layout"
  puts $out "register_mean_ps [format %.1f [mean_clock_arrival clk]]"
  close $out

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
  set out [open $views/${level}_${view}_arcs.txt w]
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

  puts "wrote $views/${level}_${view}_written.lib and $views/${level}_${view}_arcs.txt at $kit_corner"
}
