# Faults that the pin model's check must catch

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/partition_straps.tcl
source $::env(TOP_STRAPS)
read_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [$die yMin]
set top [$die yMax]
set settings [dict get $partition_straps M6]

# Collect the M5 supply straps
set straps {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] == "M5" && [$box getDY] >= 10 * [$box getDX]} {
        lappend straps [list $net M5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Lay the top's straps, and a copy of them half a pitch higher
set half_pitch [expr {round([dict get $settings pitch] * $dbu / 2)}]
set spans {}
set shifted {}
foreach span [partition_strap_spans $settings [expr {double($top - $bottom) / $dbu}] $dbu] {
  lassign $span net low high
  lappend spans [list $net [expr {$bottom + $low}] [expr {$bottom + $high}]]
  lappend shifted [list $net [expr {$bottom + $low + $half_pitch}] [expr {$bottom + $high + $half_pitch}]]
}
puts "[llength $straps] supply straps, [llength $spans] top straps, shifted by $half_pitch database units"

proc expect_fault {name pins straps spans} {
  if {[catch {check_strap_pins $pins $straps $spans $::bottom $::top} message]} {
    puts "caught: $name ($message)"
    return 0
  }
  puts "MISSED: $name"
  return 1
}

# Pass the pins of the true straps
set counts [check_strap_pins [strap_crossing_pins $straps $spans] $straps $spans $bottom $top]
puts "passed: the true straps, $counts"
set missed 0

# Shift the top's straps, so that a mirrored partition meets other ones
incr missed [expect_fault "top straps shifted by half a pitch" [strap_crossing_pins $straps $shifted] $straps $shifted]

# Lay the pins under the shifted straps and judge them by the true ones
incr missed [expect_fault "pins half a pitch off the top straps" [strap_crossing_pins $straps $shifted] $straps $spans]

# Leave out the top's VSS straps, so that no VSS strap gets a pin
set vdd_spans [lsearch -all -inline -exact -index 0 $spans VDD]
incr missed [expect_fault "no top strap of VSS" [strap_crossing_pins $straps $vdd_spans] $straps $vdd_spans]

# Widen one pin past its strap
set pins [strap_crossing_pins $straps $spans]
lset pins 0 4 [expr {[lindex $pins 0 4] + 1}]
incr missed [expect_fault "a pin wider than its strap" $pins $straps $spans]

if {$missed > 0} {
  error "pin model case: $missed faults missed"
}
puts "pin model case: PASS, the check failed on every fault"
