# Partition views for the top, from the final layout

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set view $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views/reports

if {$view == "lef"} {
  read_stage final

  # State each supply strap as pin_segments pins, one above the other, which
  # together cover the strap's metal. The top's IR analysis draws a hardened
  # block's current at the centre of each pin shape; drawn from one shape
  # per strap, the partition's whole current entered at its middle row and
  # ran along the top's nearest straps there, where in the layout the rows
  # draw it all along the strap. The metal is the same either way.
  set pin_segments 24
  set block [ord::get_db_block]
  set split 0
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
      set shapes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      odb::dbBPin_destroy $bpin
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set parts [expr {$y1 - $y0 >= 10 * ($x1 - $x0) ? $pin_segments : 1}]
        for {set segment 0} {$segment < $parts} {incr segment} {
          set part [odb::dbBPin_create $bterm]
          odb::dbBox_create $part $layer $x0 [expr {$y0 + ($y1 - $y0) * $segment / $parts}] \
            $x1 [expr {$y0 + ($y1 - $y0) * ($segment + 1) / $parts}]
          $part setPlacementStatus FIRM
        }
        incr split [expr {$parts > 1}]
      }
    }
  }
  puts "stated $split supply straps as $pin_segments pins each"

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
