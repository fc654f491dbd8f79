# Partition port arrivals, flat or in the partition's own session

# Read the corner's libraries, cells first since the first file sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the session's netlists and parasitics: the top with the partition's
# parasitics at each of its instances, or the partition alone
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
set flat [expr {$::env(LEVEL) eq "flat"}]
if {$flat} {
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  set groups {}
  foreach partition [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    lappend groups [get_full_name $partition]
  }
  if {$groups eq {}} {
    error "port_arrivals: no instance of $::env(PARTITION) in $::env(TOP)"
  }
} else {
  link_design $::env(PARTITION)
  read_spef $::env(PARTITION_SPEF)
  set groups [list -]
}

# Note each port delay as the SDC sets it. The partition's budgets are read
# from its own SDC this way, so that the report states what the SDC states.
set budgets [dict create]
proc note_delay {direction words} {
  set side {min max}
  set reference -
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
      if {$word eq "-reference_pin"} {
        set reference [get_full_name [lindex $words $index]]
      }
    } elseif {$word eq "-min"} {
      set side min
    } elseif {$word eq "-max"} {
      set side max
    } elseif {[string is double -strict $word] || ![string match -* $word]} {
      lappend values $word
    }
  }
  lassign $values delay objects
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set names [lmap port [get_ports $object] {get_full_name $port}]
    } else {
      set names [list $name]
    }
    foreach name $names {
      foreach one $side {
        dict set ::budgets $name $direction $one [list $delay $reference]
      }
    }
  }
}
rename set_input_delay port_arrivals_set_input_delay
rename set_output_delay port_arrivals_set_output_delay
proc set_input_delay {args} {
  note_delay input $args
  uplevel 1 [list port_arrivals_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  note_delay output $args
  uplevel 1 [list port_arrivals_set_output_delay {*}$args]
}

# Time the built tree in the mode's constraints, derates included
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock $::env(CLOCK)

# Add the partition's macro derates to the top's constraints
if {$flat} {
  source [file join [file dirname [info script]] macro_derates.tcl]
  apply_macro_derates port_arrivals
}

# Earliest and latest arrival of the clock's rising-edge data at a pin, over
# both data edges, or nothing
proc data_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set early {}
  set late {}
  foreach {- time_early time_late} [regexp -all -inline "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    lappend early $time_early
    lappend late $time_late
  }
  if {$early eq {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Clock arrival at a register's clock pin, early and late, of the rising edge
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port_arrivals: no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Logic value of a pin that case analysis or a tie holds, or X
proc logic_value {pin} {
  with_output_to_variable text {report_constant $pin}
  set logic X
  regexp -line {^\S+\s+([01X])} $text -> logic
  return $logic
}

# Mean clock arrival of each group's registers, midway between early and
# late. The registers are picked as the sign-off command's budget helper
# picks them in this timer, so that this is the mean the budgets count from.
set sums [dict create]
set counts [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  set name [get_full_name $pin]
  set group -
  foreach candidate $groups {
    if {[string first "$candidate/" $name] == 0} {
      set group $candidate
    }
  }
  if {$flat && $group eq "-"} {
    continue
  }
  lassign [clock_arrival $pin $clock] early late
  if {![dict exists $sums $group]} {
    dict set sums $group 0.0
    dict set counts $group 0
  }
  dict set sums $group [expr {[dict get $sums $group] + ($early + $late) / 2.0}]
  dict incr counts $group
}
foreach group $groups {
  if {![dict exists $counts $group]} {
    error "port_arrivals: no register of $clock in $group"
  }
  puts "port_mean: $group [format %.4f [expr {[dict get $sums $group] / [dict get $counts $group]}]] registers [dict get $counts $group]"
}

# The budgets and the clock arrival at their reference registers
if {!$flat} {
  set references {}
  dict for {port directions} $budgets {
    dict for {direction sides} $directions {
      dict for {side entry} $sides {
        lassign $entry delay reference
        puts "port_budget: $port $direction $side $delay reference $reference"
        if {$reference ne "-" && $reference ni $references} {
          lappend references $reference
        }
      }
    }
  }
  foreach reference $references {
    lassign [clock_arrival [get_pins $reference] $clock] early late
    puts "port_reference: $reference early $early late $late"
  }
}

# Leaf pins of one direction on the net of a port, inside the group
proc inner_pins {group port direction} {
  set prefix [expr {$group eq "-" ? "" : "$group/"}]
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet "$prefix$port"]] {
    set name [get_full_name $pin]
    if {![get_property $pin is_hierarchical] && [string equal -length [string length $prefix] $prefix $name]
        && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Inputs: each first load inside. Outputs: the hold required time, where the
# data may change at the earliest; flat at the driver inside, which the
# top's hold checks set, and in the partition's session at the port, which
# its output budget sets.
foreach group $groups {
  set prefix [expr {$group eq "-" ? "" : "$group/"}]
  if {$flat} {
    set ports [lmap pin [get_pins -of_objects [get_cells $group]] {
      list [get_property $pin lib_pin_name] [get_property $pin direction]
    }]
  } else {
    set ports [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
  }
  foreach entry $ports {
    lassign $entry port_name direction
    if {$port_name eq $clock || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set loads [inner_pins $group $port_name input]
      if {$loads eq {}} {
        puts "port_load: $group $port_name input - none"
      }
      foreach load $loads {
        set local [string range [get_full_name $load] [string length $prefix] end]
        set times [data_arrival $load $clock]
        if {$times ne {}} {
          puts "port_load: $group $port_name input $local early [lindex $times 0] late [lindex $times 1]"
        } elseif {[set logic [logic_value $load]] ne "X"} {
          puts "port_load: $group $port_name input $local constant $logic"
        } else {
          puts "port_load: $group $port_name input $local untimed"
        }
      }
      continue
    }
    if {$flat} {
      set drivers [inner_pins $group $port_name output]
      if {[llength $drivers] != 1} {
        puts "port_hold: $group $port_name output - drivers [llength $drivers]"
        continue
      }
      set point [lindex $drivers 0]
      set local [string range [get_full_name $point] [string length $prefix] end]
    } else {
      set point [get_ports $port_name]
      set local port
    }
    set times [data_arrival $point $clock]
    set slack [get_property $point slack_min]
    if {$times eq {} || $slack eq "" || abs($slack) > 1e20} {
      set logic [logic_value $point]
      puts "port_hold: $group $port_name output $local [expr {$logic eq "X" ? "untimed" : "constant $logic"}]"
    } else {
      puts "port_hold: $group $port_name output $local required [expr {[lindex $times 0] - $slack}]"
    }
  }
}
puts "port_arrivals: done"
