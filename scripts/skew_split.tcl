# Clock arrival at every sink over both levels, one corner

# Read the corner's libraries, both netlists and the sign-off parasitics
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
  error "skew_split: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  puts "skew_split: read $::env(PARTITION_SPEF) at [get_full_name $partition]"
}

# Time the built tree in the mode's constraints, then take the derates off
# as the flat timing check does for its clock figures, so that each arrival
# lies midway between early and late of the tree itself
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set clock $::env(CLOCK)

proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "skew_split: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins, then the macros' clock pins. The timer counts some
# macro clock pins among the registers, so each pin is listed once, as a
# macro's where its cell is one of the macros.
proc gate {cell} {
  expr {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]}
}
set sinks [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $::env(MACRO_CELLS)} {
    set kind macro
  } else {
    set kind [expr {[gate $cell] ? "gate" : "register"}]
  }
  dict set sinks [get_full_name $pin] [list $kind [rise_arrival $pin $clock]]
}
foreach macro $::env(MACRO_CELLS) {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [get_lib_pins $macro/[get_property $pin lib_pin_name]] is_clock]} {
        dict set sinks [get_full_name $pin] [list macro [rise_arrival $pin $clock]]
      }
    }
  }
}
dict for {name entry} $sinks {
  lassign $entry kind time
  puts "skew_sink: $kind [format %.4f $time] $name"
}

# Tap arrivals. A partition's tap is its clock pin, a pin of the hierarchy
# without a time of its own, so it takes the earliest cell pin one wire
# inside it, as the flat timing check does.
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
      error "skew_split: no cell pin behind the tap $name"
    }
    puts "skew_tap: $name [format %.4f [tcl::mathfunc::min {*}$times]]"
  } else {
    puts "skew_tap: $name [format %.4f [rise_arrival $pin $clock]]"
  }
}

# Spare flops by name at any level, each with its clock pins, so that the
# script can confirm they are among the sinks
set spares 0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![string match $::env(SPARES) [lindex [split $name /] end]]} {
    continue
  }
  incr spares
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set lib_pin [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  puts "skew_spare: $name [get_property $cell ref_name] clock_pins [join $clock_pins ,]"
}
puts "skew_split: spare cells $spares"
puts "skew_split: done"
