# Partition timing view

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl

# Read one corner alone. With several loaded, every view gets the slow
# corner's clock to output, which hides hold at the top.
set corner $::env(CORNER)
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEW_SOURCE)

# Time the clock as built: ideal before the tree, propagated after it
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Estimate the wires of a placed source, extract those of a routed one
if {$::env(VIEW_PARASITICS) == "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -digits 1 > $build/reports/view_$::env(VIEW_NAME)_setup.rpt
report_checks -path_delay min -digits 1 > $build/reports/view_$::env(VIEW_NAME)_hold.rpt
write_timing_model -library_name $::env(LEVEL)_$::env(VIEW_NAME) -cell_name $::env(LEVEL) $::env(VIEW)
puts "wrote $::env(VIEW) at $corner from $::env(VIEW_SOURCE)"
