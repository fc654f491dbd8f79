# Checks of a placed level

# Each check returns its count of faults and prints them. The script runs
# them on the database named by STAGE and fails on any fault; a fault case
# sources this file with checks_only set and runs the procs on a database
# that it has damaged.

# Make the object queries of an SDC fail when a pattern matches nothing
proc strict_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$query] eq ""} {
      rename ::$query ::loose_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::loose_QUERY {*}$args]
        if {$found eq ""} {
          error "QUERY $args matches nothing"
        }
        return $found
      }]
    }
  }
}

proc loose_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$query] ne ""} {
      rename ::$query ""
      rename ::loose_$query ::$query
    }
  }
}

# Read one mode's constraints; a name that matches nothing is a fault
proc check_sdc_matches {sdc} {
  strict_queries
  set failed [catch {read_sdc $sdc} message]
  loose_queries
  if {$failed} {
    puts "FAIL constraint: $sdc: $message"
    return 1
  }
  puts "PASS constraint: every name in $sdc matches"
  return 0
}

# List the endpoints that a mode leaves unconstrained
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Write the endpoints that this mode leaves unconstrained, one a line
proc write_endpoints {sdc path} {
  read_sdc $sdc
  source $::platform/setRC.tcl
  set pins [unconstrained_endpoints]
  set out [open $path w]
  foreach pin $pins {
    puts $out $pin
  }
  close $out
  puts "check: $sdc leaves [llength $pins] endpoints unconstrained, listed in $path"
}

# Macros: placed, inside the core, on the grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "FAIL macro: $name leaves the core"
      incr faults
    }
    set origin [$inst getOrigin]
    if {$grid > 0 && ([lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0)} {
      puts "FAIL macro: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "FAIL macro: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults == 0} {
    puts "PASS macros: [llength $boxes] placed, inside the core, on the grid and apart"
  }
  return $faults
}

# Every supply pin of every instance is on a supply net of its kind
proc check_supplies {} {
  set faults 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$faults < 20} {
          puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr faults
      } elseif {[$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
        incr faults
      }
    }
  }
  if {$faults == 0} {
    puts "PASS supplies: $pins supply pins on nets of their kind"
  }
  return $faults
}

# One mode a session, since constraints read later add to earlier ones.
# An endpoint must be timed in at least one mode (scan inputs in shift, data
# inputs in the functional mode), which common_endpoints.py judges.
if {![info exists checks_only]} {
  source $::env(FLOW_DIR)/platform.tcl
  read_stage $::env(STAGE)
  set faults [check_sdc_matches $::env(MODE_SDC)]
  if {$faults == 0} {
    write_endpoints $::env(MODE_SDC) $::env(ENDPOINTS)
  }
  incr faults [check_macros]
  incr faults [check_supplies]
  if {$faults > 0} {
    error "place checks: $faults faults in $::env(STAGE) with $::env(MODE_SDC)"
  }
  puts "place checks: $::env(STAGE) with $::env(MODE_SDC) PASS"
}
