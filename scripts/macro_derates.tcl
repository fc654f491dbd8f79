# Partition macro derates in a flat session

# Early and late arrival at a pin from a rising clock edge, rising data
proc derate_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

# Find a clock pin and an output of the instance that a clock edge reaches
proc derate_arc {instance} {
  set cell [get_property $instance ref_name]
  set pins [get_pins -of_objects $instance]
  foreach clock_pin $pins {
    if {![get_property [get_lib_pins $cell/[get_property $clock_pin lib_pin_name]] is_clock]} {
      continue
    }
    if {[derate_arrivals $clock_pin] eq ""} {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [derate_arrivals $pin] ne ""} {
        return [list $clock_pin $pin]
      }
    }
  }
  return ""
}

# Clock-to-output delay of an arc, early and late
proc derate_delays {clock_pin pin} {
  lassign [derate_arrivals $clock_pin] clock_early clock_late
  lassign [derate_arrivals $pin] early late
  return [list [format %.4f [expr {$early - $clock_early}]] [format %.4f [expr {$late - $clock_late}]]]
}

# Apply the partition's derates on macros that have only a typical view.
# The top's constraints name only the top's own macros, so a session that
# reads them over both levels must add these. MACRO_DERATES holds CELL EARLY
# LATE triples; one instance's delay is measured before and after, so that
# the caller can see the derate take effect.
proc apply_macro_derates {prefix} {
  if {![info exists ::env(MACRO_DERATES)]} {
    error "$prefix: no MACRO_DERATES given"
  }
  set triples $::env(MACRO_DERATES)
  if {[llength $triples] == 0 || [llength $triples] % 3 != 0} {
    error "$prefix: MACRO_DERATES '$triples' is not CELL EARLY LATE triples"
  }
  foreach {cell early late} $triples {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]
    if {![llength $instances]} {
      error "$prefix: no instance of $cell to derate"
    }
    set arc [derate_arc [lindex $instances 0]]
    if {$arc eq ""} {
      error "$prefix: no clocked output on [get_full_name [lindex $instances 0]]"
    }
    lassign $arc clock_pin pin
    set before [derate_delays $clock_pin $pin]
    set_timing_derate -early -cell_delay $early [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay $late [get_lib_cells */$cell]
    set after [derate_delays $clock_pin $pin]
    puts "$prefix: macro_derate $cell early $early late $late instances [llength $instances]\
      arc [get_full_name $clock_pin] [get_full_name $pin]\
      early_ps [lindex $before 0] [lindex $after 0] late_ps [lindex $before 1] [lindex $after 1]"
  }
}
