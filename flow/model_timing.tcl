# Port slacks of a level, routed or as its timing model

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set source $::env(SOURCE)

if {$source == "routed"} {
  # Read the routed layout with its corner's cells, macros and parasitics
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
  read_db $::env(DATABASE)
  read_spef $::env(PARASITICS)
} else {
  # Read the model as the only cell of a wrapper with the level's ports
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design ${level}_wrapper
}

# Count the port budgets from the clock edge, not from the mean register
# latency, since the wrapper has no registers. The tree is propagated in
# both.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack through each port, in ps
proc slack_text {value} {
  if {$value == "" || [string is alpha $value] || abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f $value]
}
set out [open $::env(SLACKS) w]
puts $out "# $level $source $corner: port direction setup_ps hold_ps"
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set object [get_ports $port]
    puts $out "$port $direction [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]"
  }
}
close $out

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(SLACKS).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(SLACKS).hold.rpt
puts "wrote $::env(SLACKS)"
