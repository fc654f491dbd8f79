# Top back end: both corners and the stage reports

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl

# Read the slow and fast corners, slow first since the first file sets the
# units. The partition's view of each corner stands beside its slow one.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}

# Hold repair needs the delay cells that the platform's *xp* pattern bars
set hold_cells [get_lib_cells HB*]
set hold_prefix hold

# Read a stage with its constraints, the clock tree built or not
proc read_top {stage tree_built} {
  read_stage $stage
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The rise arrival of a clock at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean, least and most of a list
proc spread {values} {
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock pins of the macros that are not partitions
proc bank_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin "[$inst getName]/clk"
    if {[[$inst getMaster] isBlock] && $pin ni $::htree_partition_pins} {
      lappend found $pin
    }
  }
  return $found
}

# Mean clk arrival of the spine registers at the left end, as far right as
# the axi_clk registers reach
proc left_end_mean {sinks corner} {
  set block [ord::get_db_block]
  set reach 0
  foreach pin [dict keys [dict get [::clock_arrival::sinks axi_clk] $corner]] {
    set reach [tcl::mathfunc::max $reach [lindex [[$block findInst [get_full_name [$pin instance]]] getLocation] 0]]
  }
  set times {}
  dict for {pin time} $sinks {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] <= $reach} {
      lappend times $time
    }
  }
  return [lindex [spread $times] 0]
}

# Write the slack and clock figures of a stage at both corners
proc report_stage {stage} {
  report_crosstalk $stage
  set out [open $::build/reports/${stage}_summary.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max "" min hold_} {
      puts $out "${corner}_${name}wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]"
      puts $out "${corner}_${name}tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]"
    }
  }
  if {$::clock_tree_built} {
    foreach line [clock_figures] {
      puts $out $line
    }
  }
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::hold_prefix* [$inst getName]]} {
      incr hold
    }
  }
  puts $out "hold_cells $hold"
  close $out
  puts "[string totitle $stage] summary"
  set in [open $::build/reports/${stage}_summary.rpt]
  puts [read -nonewline $in]
  close $in
}

# The registers whose data pins inputs reach, and those that drive outputs
proc port_registers {} {
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    set inst [$pin instance]
    if {$inst ne "" && ![get_property $inst is_macro]} {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input" && [$pin instance] ne ""} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

# Tap arrivals, insertion delays and skew of both clocks, with the
# partitions as views. The flat figures add each partition's own tree from
# its view, with derates, early against late.
proc clock_figures {} {
  set lines {}
  set ::port_register_set [dict create]
  foreach name [port_registers] {
    dict set ::port_register_set $name 1
  }
  foreach corner {slow fast} {
    set taps [lmap pin $::htree_partition_pins { clock_arrival [get_pins $pin] $corner }]
    set spine_tap [clock_arrival [get_pins $::htree_spine_tap_net/Y] $corner]
    lassign [spread [concat $taps $spine_tap]] mean least most
    lappend lines "${corner}_tap_ps [join [lmap time [concat $taps $spine_tap] { format %.1f $time }] { }]"
    lappend lines "${corner}_tap_spread_ps [format %.1f [expr {$most - $least}]]"
    set sinks [dict get [::clock_arrival::sinks clk] $corner]
    set spine {}
    dict for {pin time} $sinks {
      if {[get_full_name $pin] ni $::htree_partition_pins} {
        lappend spine $time
      }
    }
    lassign [spread $spine] mean least most
    lappend lines "${corner}_spine_clock_ps mean [format %.1f $mean] min [format %.1f $least] max [format %.1f $most]"
    lappend lines "${corner}_spine_tap_to_sink_max_ps [format %.1f [expr {$most - $spine_tap}]]"
    set worst 0.0
    set worst_name ""
    dict for {pin time} $sinks {
      set name [get_full_name [$pin instance]]
      if {[dict exists $::port_register_set $name] && abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_name $name
      }
    }
    lappend lines "${corner}_port_register_spread_ps [format %.1f $worst] $worst_name"
    set leads [lmap pin [bank_clock_pins] { expr {$mean - [clock_arrival [get_pins $pin] $corner]} }]
    lappend lines "${corner}_bank_clock_lead_ps [join [lmap lead $leads { format %.1f $lead }] { }]"
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1}
    set rise [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $rise -> flat_least flat_most]} {
      error "no clk latency in the report at $corner"
    }
    lappend lines "${corner}_flat_clock_ps min [format %.1f $flat_least] max [format %.1f $flat_most] skew [format %.1f [expr {$flat_most - $flat_least}]]"
    set debug [dict get [::clock_arrival::sinks axi_clk] $corner]
    lassign [spread [dict values $debug]] debug_mean debug_least debug_most
    lappend lines "${corner}_axi_clock_ps mean [format %.1f $debug_mean] min [format %.1f $debug_least] max [format %.1f $debug_most]"
    lappend lines "${corner}_axi_against_clk_ps [format %.1f [expr {$debug_mean - [left_end_mean $sinks $corner]}]]"
  }
  return $lines
}
