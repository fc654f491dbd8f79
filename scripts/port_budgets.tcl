# Partition port arrivals in the flat top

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
  error "port_budgets: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# Time the built tree in the mode's constraints, derates included
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Add the partition's macro derates (MACRO_DERATES, as flat timing gives
# them), which the top's constraints lack
source [file join [file dirname [info script]] macro_derates.tcl]
apply_macro_derates port_budgets

# Earliest arrival at a pin, over both edges, from the clock's rising edge
proc early_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set times {}
  foreach {- edge early} [regexp -all -inline "\\($clock \\^\\) (r|f) (\[-0-9.\]+):\[-0-9.\]+" $text] {
    lappend times $early
  }
  if {$times eq {}} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Leaf pins inside a partition on the net of one of its ports
proc inner_pins {partition port direction} {
  set name [get_full_name $partition]/$port
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    set pin_name [get_full_name $pin]
    if {![get_property $pin is_hierarchical] && [string first "[get_full_name $partition]/" $pin_name] == 0 && [get_property $pin direction] == $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Inputs: the earliest arrival at the partition's first loads. Outputs: the
# time after which the top's hold checks let the data change at the
# partition's driver.
set clock $::env(CLOCK)
set records {}
foreach partition $partitions {
  foreach port [get_pins -of_objects $partition] {
    set port_name [get_property $port lib_pin_name]
    if {$port_name == $clock} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction == "input"} {
      set times {}
      foreach pin [inner_pins $partition $port_name input] {
        set time [early_arrival $pin $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {$times eq {}} {
        lappend records [list [get_full_name $partition] $port_name input untimed]
      } else {
        lappend records [list [get_full_name $partition] $port_name input [tcl::mathfunc::min {*}$times]]
      }
    } elseif {$direction == "output"} {
      set drivers [inner_pins $partition $port_name output]
      if {[llength $drivers] != 1} {
        error "port_budgets: [get_full_name $port] has [llength $drivers] drivers inside"
      }
      set driver [lindex $drivers 0]
      set time [early_arrival $driver $clock]
      set slack [get_property $driver slack_min]
      if {$time eq "" || $slack eq "" || abs($slack) > 1e20} {
        lappend records [list [get_full_name $partition] $port_name output untimed]
      } else {
        lappend records [list [get_full_name $partition] $port_name output [expr {$time - $slack}]]
      }
    }
  }
}

# Mean clock arrival at each partition's registers, midway between early and
# late with the derates taken off, as the partition's budgets count from it
unset_timing_derate
proc mean_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port_budgets: no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
foreach partition $partitions {
  set prefix "[get_full_name $partition]/"
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      set total [expr {$total + [mean_arrival $pin $clock]}]
      incr count
    }
  }
  if {$count == 0} {
    error "port_budgets: no register of $clock in [get_full_name $partition]"
  }
  puts "port_budgets: mean [get_full_name $partition] [format %.2f [expr {$total / $count}]] registers $count"
}
foreach record $records {
  puts "port_budgets: port [join $record]"
}
puts "port_budgets: done"
