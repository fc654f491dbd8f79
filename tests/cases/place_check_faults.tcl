# Faults that the placement checks must catch

source $::env(FLOW_DIR)/platform.tcl
set checks_only 1
source $::env(FLOW_DIR)/place_checks.tcl
read_stage $::env(STAGE)
set missed 0

# plant a constraint on a port that does not exist
set bad_sdc $build/place_checks/unmatched.sdc
set out [open $bad_sdc w]
puts $out "create_clock -name clk -period 1111 \[get_ports clk\]"
puts $out "set_input_delay -clock clk 100 \[get_ports no_such_port\]"
close $out
if {[check_sdc_matches $bad_sdc] == 0} {
  puts "MISSED: a constraint on a missing port"
  incr missed
} else {
  puts "caught: a constraint on a missing port"
}

# time with no clock at all, so every register is unconstrained
set clockless $build/place_checks/clockless.sdc
set out [open $clockless w]
puts $out "set_input_delay 100 \[all_inputs\]"
close $out
write_endpoints $clockless $build/place_checks/clockless.txt
set listed [open $build/place_checks/clockless.txt]
set count [llength [split [string trim [read $listed]] "\n"]]
close $listed
if {$count == 0} {
  puts "MISSED: registers with no clock"
  incr missed
} else {
  puts "caught: registers with no clock ($count endpoints listed)"
}

# move one macro onto its neighbour
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$first getOrigin]
$first setPlacementStatus PLACED
$first setOrigin {*}[$second getOrigin]
$first setPlacementStatus FIRM
if {[check_macros] == 0} {
  puts "MISSED: overlapping macros"
  incr missed
} else {
  puts "caught: overlapping macros"
}
$first setPlacementStatus PLACED
$first setOrigin {*}$saved
$first setPlacementStatus FIRM

# take one cell off its supply
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
if {[check_supplies] == 0} {
  puts "MISSED: a cell off its supply"
  incr missed
} else {
  puts "caught: a cell off its supply"
}

if {$missed > 0} {
  error "place check faults: $missed faults missed"
}
puts "place check faults: every planted fault caught"
