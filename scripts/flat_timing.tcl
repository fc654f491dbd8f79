# Flat timing across the hierarchy, one mode at one corner

# Read the corner's libraries, cells first since the first file sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read each level's netlist and link the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the top's parasitics, then the partition's at each instance of it
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "flat_timing: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  puts "flat_timing: read $::env(PARTITION_SPEF) at [get_full_name $partition]"
}

# Constraints of the mode. The port budget procedures that the SDC sources
# count from the built tree only when clock_tree_built is set.
set clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add the partition's macro derates, which the top's constraints lack
source [file join [file dirname [info script]] macro_derates.tcl]
apply_macro_derates flat_timing

# Check that every net has parasitics and every endpoint a constraint
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
check_setup -verbose

# Name each driver without parasitics with its net, loads and logic value,
# which the script classes against each level's layout
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listed 1
    continue
  }
  if {[regexp {^Found } $line]} {
    set listed 0
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "flat_driver: $name unknown"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" && [get_property [get_pins $name] direction] eq "output"} {
    puts "flat_driver: $name open"
    continue
  }
  if {$net eq ""} {
    puts "flat_driver: $name unknown"
    continue
  }

  # Level of the driver: the partition instance that holds it, or the top
  set level top
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      set level [get_full_name $partition]
    }
  }

  # Loads as the linked netlist gives them, across the hierarchy
  with_output_to_variable report {report_net $net}
  if {![regexp -line {Number of loads: (\d+)} $report -> loads]} {
    puts "flat_driver: $name unknown"
    continue
  }
  set first -
  regexp {\nLoad pins\n\s*(\S+)} $report -> first

  # Logic value, and whether a tie cell or a case setting holds it
  with_output_to_variable constant {report_constant $pin}
  set logic X
  regexp -line {^\S+\s+([01X])} $constant -> logic
  set cell port
  set function ""
  if {![$pin is_top_level_port]} {
    set cell [get_property [$pin instance] ref_name]
    catch {set function [get_property [get_lib_pins $cell/[get_property $pin lib_pin_name]] function]}
  }
  set source -
  if {$function in {0 1}} {
    set source tie
  } elseif {[string match *case=* $constant]} {
    set source case
  } elseif {$logic ne "X"} {
    set source propagated
  }
  puts "flat_driver: $name net [get_full_name $net] level $level cell $cell logic $logic source $source loads $loads first $first"
}

# Report setup and hold
set paths $::env(PATHS)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 4 > $paths.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 4 > $paths.hold.rpt
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4

# Clock figures over both levels, when the session is asked for them: the
# arrival at every register and macro clock pin of the clock, midway between
# early and late, with the mode's derates taken off, so that skew is the
# spread of the arrivals themselves. The derated spread is printed beside it.
if {$clock_tree_built && [info exists ::env(CLOCK)] && $::env(CLOCK) ne ""} {
  set clock $::env(CLOCK)
  with_output_to_variable derated {report_clock_latency -clock $clock -include_internal_latency -digits 4}
  if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $derated -> least most]} {
    error "flat_timing: no $clock latency in the report"
  }
  puts "flat_clock: derated_spread_ps [format %.1f [expr {$most - $least}]] early $least late $most"
  unset_timing_derate

  proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "flat_timing: no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }

  # Sinks: register clock pins, then the clock pins of each macro
  set sinks [dict create]
  set register_sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [rise_arrival $pin $clock]
    dict set sinks [get_full_name $pin] $time
    dict set register_sinks [get_full_name [$pin instance]] $time
  }
  set registers [dict size $sinks]
  foreach macro $::env(MACRO_CELLS) {
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property [get_lib_pins $macro/[get_property $pin lib_pin_name]] is_clock]} {
          dict set sinks [get_full_name $pin] [rise_arrival $pin $clock]
        }
      }
    }
  }
  puts "flat_clock: sinks [dict size $sinks] registers $registers macro_pins [expr {[dict size $sinks] - $registers}]"
  set order [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $order 0 1] first_pin first
  lassign [lrange $order end-1 end] last_pin last
  puts "flat_clock: insertion_min_ps [format %.1f $first] $first_pin"
  puts "flat_clock: insertion_max_ps [format %.1f $last] $last_pin"
  puts "flat_clock: skew_ps [format %.1f [expr {$last - $first}]]"

  # Each group of sinks: the top's own, and each partition instance's
  set groups [dict create]
  set top_instances [dict create]
  dict for {pin time} $sinks {
    set group top
    foreach partition $partitions {
      if {[string first "[get_full_name $partition]/" $pin] == 0} {
        set group [get_full_name $partition]
      }
    }
    dict lappend groups $group $time
    if {$group eq "top" && [dict exists $register_sinks [file dirname $pin]]} {
      dict set top_instances [file dirname $pin] 1
    }
  }
  dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts "flat_clock: group $group sinks [llength $times] mean [format %.1f $mean] min [format %.1f [tcl::mathfunc::min {*}$times]] max [format %.1f [tcl::mathfunc::max {*}$times]]"
  }

  # Tap arrivals. A partition's tap is its clock pin, a pin of the hierarchy
  # without a time of its own, so it takes the earliest of the cell pins one
  # wire inside it.
  set taps {}
  foreach name $::env(TAPS) {
    set pin [get_pins $name]
    if {[get_property $pin is_hierarchical]} {
      set times {}
      foreach load [get_fanout -from $pin -pin_levels 1] {
        if {[get_full_name $load] ne $name && [string first "[file dirname $name]/" [get_full_name $load]] == 0} {
          lappend times [rise_arrival $load $clock]
        }
      }
      if {$times eq ""} {
        error "flat_timing: no cell pin behind the tap $name"
      }
      lappend taps [format %.1f [tcl::mathfunc::min {*}$times]]
    } else {
      lappend taps [format %.1f [rise_arrival $pin $clock]]
    }
  }
  puts "flat_clock: taps_ps $taps"

  # Tap to the latest sink below it: a partition's tap feeds that partition,
  # and a tap on the top feeds the top's own sinks
  foreach name $::env(TAPS) time $taps {
    set group [expr {[get_property [get_pins $name] is_hierarchical] ? [file dirname $name] : "top"}]
    if {![dict exists $groups $group]} {
      error "flat_timing: no sink below the tap $name"
    }
    puts "flat_clock: tap_to_sink_ps $name [format %.1f [expr {[tcl::mathfunc::max {*}[dict get $groups $group]] - $time}]]"
  }

  # The top's registers on port paths, against the mean of the top's sinks
  set top_times [dict get $groups top]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set port_instances [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[$pin instance] ne ""} {
      dict set port_instances [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input" && [$pin instance] ne ""} {
      dict set port_instances [get_full_name [$pin instance]] 1
    }
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  dict for {name time} $register_sinks {
    if {[dict exists $port_instances $name] && [dict exists $top_instances $name]} {
      incr counted
      if {abs($time - $top_mean) > $worst} {
        set worst [expr {abs($time - $top_mean)}]
        set worst_name $name
      }
    }
  }
  puts "flat_clock: top_port_registers $counted top_mean_ps [format %.1f $top_mean] spread_ps [format %.1f $worst] $worst_name"
}
puts "flat_timing: done, paths in $paths.setup.rpt and $paths.hold.rpt"
