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
  puts "wrote $::env(VIEW_FILE) at $kit_corner"
}
