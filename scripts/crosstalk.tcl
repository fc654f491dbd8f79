# Crosstalk delay over both levels, one mode at one corner

# Load the timer's crosstalk settings
source $::env(SETTINGS)

# Read the corner's libraries, cells first since the first file sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read each level's netlist and link the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the top's parasitics, then the partition's at each instance of it,
# keeping the couplings between nets
read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "crosstalk: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -keep_capacitive_coupling -path [get_full_name $partition] $::env(PARTITION_SPEF)
  puts "crosstalk: read $::env(PARTITION_SPEF) at [get_full_name $partition]"
}
lassign [coupling_sums] listed nets wire coupled
puts "crosstalk: couplings $listed of $nets nets, wire $wire fF, coupled $coupled fF"

# Constraints of the mode, clocks through the built trees
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Add the partition's macro derates, which the top's constraints lack
source [file join [file dirname [info script]] macro_derates.tcl]
apply_macro_derates crosstalk

# Leaf pins that drive a net, across the hierarchy
proc net_drivers {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Leaf pins that a net loads, across the hierarchy
proc net_loads {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [$pin is_leaf]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Read the groups of top nets that the layout query found. A net is kept by
# its driver, and a name that the netlist lacks is reported.
set drivers [dict create]
set names [dict create]
set in [open $::env(NETS)]
while {[gets $in line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 2} {
    error "crosstalk: line '$line' of $::env(NETS) is not GROUP NET"
  }
  lassign $fields group name
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    puts "crosstalk: missing $group $name"
    continue
  }
  set found [net_drivers $net]
  if {[llength $found] != 1} {
    puts "crosstalk: undriven $group $name drivers [llength $found]"
    continue
  }
  set driver [lindex $found 0]
  dict set drivers [get_full_name $driver] [list $group $driver]
  dict set names [get_full_name $driver] $name
}
close $in

# The partition's nets behind its pins of the given names: from the first
# cells inside each instance through buffers and inverters. The pin's own
# net starts at the top's driver and belongs to the top's groups.
proc is_repeater {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
foreach partition $partitions {
  set prefix "[get_full_name $partition]/"
  set queue {}
  foreach pattern $::env(PARTITION_PINS) {
    foreach pin [get_pins -quiet $prefix$pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend queue [get_nets -of_objects $pin]
      }
    }
  }
  if {![llength $queue]} {
    error "crosstalk: no input pin $::env(PARTITION_PINS) on [get_full_name $partition]"
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [net_loads $net] {
      if {[string first $prefix [get_full_name $load]] != 0 || ![is_repeater $load]} {
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set name [get_full_name $output]
        if {![dict exists $drivers $name]} {
          dict set drivers $name [list partition $output]
          dict set names $name [get_full_name [get_nets -of_objects $output]]
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
}

# Delays of the cell arcs into a driver and of its wires to each load, as
# rows of late rise, late fall, early rise and early fall
set properties {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}
proc stage_delays {driver} {
  set cells {}
  if {![$driver is_top_level_port]} {
    foreach edge [get_timing_edges -to $driver] {
      lappend cells [lmap property $::properties { get_property $edge $property }]
    }
  }
  set wires [lmap edge [get_timing_edges -from $driver] {
    lmap property $::properties { get_property $edge $property }
  }]
  list $cells $wires
}

# Crosstalk delay of a stage, from its delays without and with crosstalk:
# the latest change of cell plus wire at either edge, and the earliest
proc stage_change {before after} {
  set late ""
  set early ""
  foreach index {0 1 2 3} {
    set parts {}
    foreach kind {0 1} {
      set changes {}
      foreach row_before [lindex $before $kind] row_after [lindex $after $kind] {
        set old [lindex $row_before $index]
        set new [lindex $row_after $index]
        if {[string is double -strict $old] && [string is double -strict $new]} {
          lappend changes [expr {$new - $old}]
        }
      }
      if {[llength $changes]} {
        lappend parts [expr {$index < 2 ? [tcl::mathfunc::max {*}$changes] : [tcl::mathfunc::min {*}$changes]}]
      } elseif {$kind == 1} {
        set parts {}
        break
      }
    }
    if {![llength $parts]} {
      continue
    }
    set change [tcl::mathop::+ {*}$parts]
    if {$index < 2 && ($late eq "" || $change > $late)} {
      set late $change
    }
    if {$index >= 2 && ($early eq "" || $change < $early)} {
      set early $change
    }
  }
  list $late $early
}

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "inf"}
}

# Design figures and each group's worst data path in the timing in force.
# Clock nets are left out of the search, since their crosstalk reaches the
# paths through the clock arrivals.
proc report_state {state} {
  foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 4}
    if {![regexp -line {^worst slack \S+ (\S+)} $text -> worst]} {
      error "crosstalk: no worst slack in '$text'"
    }
    with_output_to_variable text {report_tns -$side -digits 4}
    if {![regexp -line {^tns \S+ (\S+)} $text -> total]} {
      error "crosstalk: no total negative slack in '$text'"
    }
    puts "crosstalk: state $state $side worst $worst total $total failing [sta::endpoint_violation_count $side]"
  }
  set worst [dict create]
  dict for {name entry} $::drivers {
    lassign $entry group driver
    if {[sta::is_clock $driver]} {
      continue
    }
    foreach side {max min} {
      set slack [slack_of $driver $side]
      if {$slack ne "inf" && (![dict exists $worst $group $side] || $slack < [lindex [dict get $worst $group $side] 0])} {
        dict set worst $group $side [list $slack $driver]
      }
    }
  }
  dict for {group sides} $worst {
    dict for {side entry} $sides {
      lassign $entry slack driver
      set ends [find_timing_paths -through $driver -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set from -
      set to -
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set from [get_full_name [lindex [[$end path] pins] end]]
        set to [get_full_name [$end pin]]
      }
      puts "crosstalk: worst $state $side [format %.4f $slack] through [get_full_name $driver] from $from to $to group $group"
    }
  }
}

# Without crosstalk
report_state plain
set plain [dict create]
dict for {name entry} $drivers {
  dict set plain $name [stage_delays [lindex $entry 1]]
}
set plain_slacks [dict create]
dict for {name entry} $drivers {
  dict set plain_slacks $name [list [slack_of [lindex $entry 1] max] [slack_of [lindex $entry 1] min]]
}

# With crosstalk
crosstalk_on
report_state coupled
set limit $::env(PATHS_LIMIT)
dict for {name entry} $drivers {
  lassign $entry group driver
  lassign [stage_change [dict get $plain $name] [stage_delays $driver]] late early
  if {$late eq "" || $early eq ""} {
    puts "crosstalk: untimed $group [dict get $names $name] driver $name"
    continue
  }
  lassign [dict get $plain_slacks $name] setup_before hold_before
  puts "crosstalk: net $group [dict get $names $name] driver $name late [format %.4f $late] early [format %.4f $early]\
    setup $setup_before [slack_of $driver max] hold $hold_before [slack_of $driver min]"
}

# The failing ends with crosstalk, each with the drivers of its launch and
# capture paths. A driver on both shares the clock path, whose crosstalk the
# common path credit takes back, so it is left out.
set failing {}
set failing_drivers [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    set launch [lmap pin [[$end path] pins] { expr {[$pin is_driver] ? $pin : [continue]} }]
    set capture {}
    if {[$end target_clk_path] ne "NULL"} {
      set capture [lmap pin [[$end target_clk_path] pins] { expr {[$pin is_driver] ? $pin : [continue]} }]
    }
    set launch_names [lmap pin $launch { get_full_name $pin }]
    set capture_names [lmap pin $capture { get_full_name $pin }]
    set stages {}
    foreach pin $launch name $launch_names {
      if {$name ni $capture_names} {
        lappend stages [list launch $pin]
      }
    }
    foreach pin $capture name $capture_names {
      if {$name ni $launch_names} {
        lappend stages [list capture $pin]
      }
    }
    foreach stage $stages {
      set name [get_full_name [lindex $stage 1]]
      if {![dict exists $failing_drivers $name]} {
        dict set failing_drivers $name [list [lindex $stage 1] [stage_delays [lindex $stage 1]]]
      }
    }
    lappend failing [list $side [$end pin] [slack_of [$end pin] $side] $stages]
  }
}

# Without crosstalk again, under the same settings, which must give the
# plain figures
crosstalk_off
report_state uncoupled
foreach entry $failing {
  lassign $entry side pin slack stages
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "crosstalk: failing $check [get_full_name $pin] with [format %.4f $slack] without [slack_of $pin $side] stages [llength $stages]"
  foreach stage $stages {
    lassign $stage place driver
    set name [get_full_name $driver]
    lassign [stage_change [stage_delays $driver] [lindex [dict get $failing_drivers $name] 1]] late early
    if {$late eq "" || $early eq ""} {
      continue
    }
    # Late crosstalk harms setup on the launch side and hold on the capture side
    set harm [expr {($side eq "max") == ($place eq "launch") ? $late : -$early}]
    if {$harm > 0.05} {
      set group -
      if {[dict exists $drivers $name]} {
        set group [lindex [dict get $drivers $name] 0]
      }
      puts "crosstalk: cause $check [get_full_name $pin] net [get_full_name [get_nets -of_objects $driver]] driver $name $place\
        [format %.4f $harm] group $group"
    }
  }
}
puts "crosstalk: done"
