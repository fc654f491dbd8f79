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

  # Time the built tree from the constraints without the driving cells, which
  # write_timing_model would count into every arc
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  source $platform/setRC.tcl

  # Extract the wires, write them and time with them. The kit has one set of
  # extraction rules for every corner.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$level.$view.spef
  read_spef $views/$level.$view.spef

  # Write the timing model
  report_checks -path_delay max -digits 1 > $views/reports/views_${view}_setup.rpt
  report_checks -path_delay min -digits 1 > $views/reports/views_${view}_hold.rpt
  write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

  # The mean clock latency of the registers from the clock pin, which the
  # top balances its own registers to, since a timing view holds only the
  # earliest and latest tree paths
  set out [open $views/${level}_${view}_clock.txt w]
  puts $out "# Mean clk latency of the ${level} registers from its clock pin at $kit_corner, in ps, from the routed and extracted layout"
  puts $out "register_mean_ps [format %.1f [mean_clock_arrival clk]]"
  close $out
  puts "wrote $views/${level}_$view.lib and $views/$level.$view.spef at $kit_corner"
}
