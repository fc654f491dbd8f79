# Partition back end: corners and stage reports

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl

# Read the slow and fast corners, slow first since the first file sets the units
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
    read_liberty -corner $corner $lib
  }
}

# Hold cells are barred by the platform's *xp* pattern, and hold repair needs them
set hold_cells [get_lib_cells HB*]

# Free the clock gates for sizing. With ICGx1 alone each gate needed two
# levels of buffers below it, and the tree came out 60 to 75 ps deeper.
set clock_gate_cells [get_lib_cells ICG*]

# Names that the stages give the cells they add
set macro_clock_prefix macro_clock
set hold_prefix hold

# Read a stage with its constraints, the clock tree built or not
proc read_partition {stage tree_built} {
  read_stage $stage
  set ::clock_tree_built $tree_built
  read_constraints
  set_dont_use $::dont_use
  unset_dont_use $::clock_gate_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The arrival of the rising clock at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# The registers whose data pins ports reach, and those that drive outputs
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

# Standard cell area without taps and fill, and the share of it in hold cells
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set hold_count 0
  set slvt_count 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] != "CORE"} {
      continue
    }
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {[string match $::hold_prefix* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr hold_count
    }
  }
  return [list $cells $hold $hold_count $slvt_count $count]
}

# Write the slack, clock and area figures of a stage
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
    set ports [port_registers]
    dict for {corner pins} [::clock_arrival::sinks clk] {
      set pins [dict filter $pins script {pin time} {
        expr {![[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
      }]
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread 0.0
      set worst ""
      dict for {pin time} $pins {
        set register [get_full_name [$pin instance]]
        if {$register in $ports && abs($time - $mean) > $spread} {
          set spread [expr {abs($time - $mean)}]
          set worst $register
        }
      }
      puts $out "${corner}_clock_mean_ps [format %.1f $mean]"
      puts $out "${corner}_clock_min_ps [format %.1f [tcl::mathfunc::min {*}$times]]"
      puts $out "${corner}_clock_max_ps [format %.1f [tcl::mathfunc::max {*}$times]]"
      puts $out "${corner}_port_register_spread_ps [format %.1f $spread] $worst"
      foreach iterm [macro_clock_pins] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set macro_times([$iterm getInst],$corner) [clock_arrival $pin $corner]
      }
      set offsets [lmap key [array names macro_times *,$corner] { expr {$mean - $macro_times($key)} }]
      puts $out "${corner}_macro_clock_early_ps [format %.1f [tcl::mathfunc::min {*}$offsets]] to [format %.1f [tcl::mathfunc::max {*}$offsets]]"
    }
    puts $out "port_registers [llength $ports]"
  }
  lassign [cell_areas] cells hold hold_count slvt_count count
  puts $out "cells $count"
  puts $out "slvt_share_pct [format %.2f [expr {100.0 * $slvt_count / $count}]]"
  puts $out "cell_area_um2 [format %.1f $cells]"
  puts $out "hold_cells $hold_count"
  puts $out "hold_area_um2 [format %.2f $hold]"
  puts $out "hold_share_pct [format %.2f [expr {100.0 * $hold / $cells}]]"
  close $out
  puts "[string totitle $stage] summary"
  set in [open $::build/reports/${stage}_summary.rpt]
  puts [read -nonewline $in]
  close $in
}

# Keep the hold cells as inserted, since slew repair sized the
# cells at the ports up to plain buffers and undid their delay
proc keep_hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::hold_prefix* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set_dont_touch [get_cells $names]
  puts "kept [llength $names] hold cells"
}

# The clock pins of the register files
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {rclk wclk} {
        lappend found [$inst findITerm $name]
      }
    }
  }
  return $found
}
