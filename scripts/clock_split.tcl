# Clock paths split into cells and wires, one corner

# Read the corner's libraries, both levels' netlists and parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "clock_split: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# Time the built trees without derates, as the flat clock figures do
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set clock $::env(CLOCK)

# Arrival of the clock's rising edge at a pin as a rise or fall, midway
# between early and late
set arrivals [dict create]
proc arrival {pin edge} {
  set key "[get_full_name $pin] $edge"
  if {![dict exists $::arrivals $key]} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp "\\($::clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      error "clock_split: no $::clock arrival at [get_full_name $pin]: $text"
    }
    set early [set ${edge}_early]
    set late [set ${edge}_late]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock_split: no $edge arrival of $::clock at [get_full_name $pin]"
    }
    dict set ::arrivals $key [expr {($early + $late) / 2.0}]
  }
  dict get $::arrivals $key
}

# Add to a sum in a dictionary
proc add {name key value} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

# The leaf pin that drives a pin's net
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set pins [$net connected_pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found $other
    }
  }
  $pins finish
  return $found
}

# The clock input of a cell on the tree and the edge there
proc clock_input {driver edge} {
  foreach arc [get_timing_edges -to $driver] {
    set input [get_property $arc from_pin]
    if {[sta::is_clock $input]} {
      set sense [get_property $arc sense]
      if {$sense eq "negative_unate"} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      return [list $input $edge]
    }
  }
  error "clock_split: no clock input behind [get_full_name $driver]"
}

# Kind of a cell on the tree: its master, with the flavour in the name
proc cell_kind {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# Walk up from a register clock pin to its group's tap: the spine's tap
# cell at the top, the first pin inside the outline in a partition. The
# parts are summed by kind, and a top register that the walk takes past
# the spine's tap to the port is not the spine's.
proc walk {pin prefix} {
  set parts [dict create wire 0.0]
  set edge rise
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return {}
    }
    if {$prefix ne "" && [string first $prefix [get_full_name $driver]] != 0} {
      return [list $parts $pin $edge]
    }
    set wire [expr {[arrival $pin $edge] - [arrival $driver $edge]}]
    add parts wire $wire
    add parts "wire_after_[cell_kind $driver]" $wire
    if {[get_full_name $driver] eq $::env(SPINE_TAP)} {
      return [list $parts $driver $edge]
    }
    lassign [clock_input $driver $edge] input input_edge
    add parts [cell_kind $driver] [expr {[arrival $driver $edge] - [arrival $input $input_edge]}]
    set pin $input
    set edge $input_edge
  }
}

# Register clock pins by group, macros left out
set groups [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set group top
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" [get_full_name $pin]] == 0} {
      set group [get_full_name $partition]
    }
  }
  dict lappend groups $group $pin
}

# Each group: the mean register arrival, its tap, and the tree from the tap
# split into wires and cells by kind
dict for {group pins} $groups {
  set totals [dict create]
  set taps [dict create]
  set sum 0.0
  set depth 0.0
  foreach pin $pins {
    set walked [walk $pin [expr {$group eq "top" ? "" : "$group/"}]]
    if {![llength $walked]} {
      continue
    }
    lassign $walked parts tap tap_edge
    dict incr taps "[get_full_name $tap] $tap_edge"
    set time [arrival $pin rise]
    set sum [expr {$sum + $time}]
    set depth [expr {$depth + $time - [arrival $tap $tap_edge]}]
    dict for {kind value} $parts {
      add totals $kind $value
    }
  }
  set count [tcl::mathop::+ {*}[dict values $taps]]
  if {$count == 0} {
    error "clock_split: no register of $group below its tap"
  }
  set tap_times [lmap {key number} $taps { lassign $key name edge; arrival [get_pins $name] $edge }]
  puts "clock_split: group $group registers $count of [llength $pins] mean [format %.2f [expr {$sum / $count}]]\
    tap [format %.2f [expr {[tcl::mathop::+ {*}$tap_times] / [llength $tap_times]}]] taps [dict size $taps]\
    depth [format %.2f [expr {$depth / $count}]]"
  set cells 0.0
  foreach kind [lsort [dict keys $totals]] {
    set mean [expr {[dict get $totals $kind] / $count}]
    if {![string match wire* $kind]} {
      set cells [expr {$cells + $mean}]
    }
    puts "clock_split: part $group $kind [format %.2f $mean]"
  }
  puts "clock_split: part $group cells [format %.2f $cells]"
}

# The H-tree from the clock port to each tap
foreach name $::env(TAPS) {
  set pin [get_pins $name]
  if {[get_property $pin is_hierarchical]} {
    set first ""
    foreach load [get_fanout -from $pin -pin_levels 1] {
      if {[get_full_name $load] ne $name && [string first "[file dirname $name]/" [get_full_name $load]] == 0} {
        if {$first eq "" || [arrival $load rise] < [arrival $first rise]} {
          set first $load
        }
      }
    }
    set pin $first
  }
  set parts [dict create cells 0.0 wire 0.0]
  set edge rise
  set at $pin
  while {![$at is_top_level_port]} {
    if {[$at is_driver]} {
      lassign [clock_input $at $edge] input input_edge
      add parts cells [expr {[arrival $at $edge] - [arrival $input $input_edge]}]
      set at $input
      set edge $input_edge
    } else {
      set driver [driver_of $at]
      add parts wire [expr {[arrival $at $edge] - [arrival $driver $edge]}]
      set at $driver
    }
  }
  puts "clock_split: tap $name arrival [format %.2f [arrival $pin rise]] port [format %.2f [arrival $at $edge]]\
    cells [format %.2f [dict get $parts cells]] wire [format %.2f [dict get $parts wire]]"
}
puts "clock_split: done"
