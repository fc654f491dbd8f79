# Double spacing on chosen nets

# The session has no timing, so the router cures antennas with metal alone
set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/route_common.tcl
set release $::env(RELEASE)
source $release/floorplan_plan.tcl
set started [clock seconds]

read_db $release/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find a net by its timer name, its DEF name or with its brackets escaped
proc find_net {name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {\[ \\[ \] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Read the chosen nets. A net that already has a rule of its own (the clock
# roots) keeps it, so it is left out.
set nets {}
set skipped 0
set in [open $::env(NETS)]
while {[gets $in line] >= 0} {
  set name [lindex $line 0]
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "crosstalk_cure: no net $name in $release/final.odb"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "crosstalk_cure: $name is a supply net"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "crosstalk_cure: $name keeps its rule [[$net getNonDefaultRule] getName]"
    incr skipped
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "crosstalk_cure: $name has no wire to take up"
  }
  lappend nets $net
}
close $in
puts "crosstalk_cure: [llength $nets] nets to space, $skipped left with their own rule"

# Create the rule at twice each layer's spacing and the layer's width
create_ndr -name crosstalk_space -spacing *2
foreach net $nets {
  assign_ndr -ndr crosstalk_space -net [$net getName]
}

# Take up the nets' wires and route them again from a new global route
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/reports/crosstalk_cure_congestion.rpt
detailed_route -output_drc $build/reports/crosstalk_cure_drc.rpt -verbose 1

# Check and write the layout
set violations [count_markers $build/reports/crosstalk_cure_drc.rpt]
set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    puts "crosstalk_cure: [$net getName] has no wire after the route"
    incr unrouted
  }
}
set antennas [check_antennas -report_file $build/reports/crosstalk_cure_antenna.rpt]
write_db $build/final.odb
write_def $build/final.def
puts "crosstalk_cure: [llength $nets] nets spaced, router violations $violations, antenna violations $antennas,\
  unrouted $unrouted, [expr {[clock seconds] - $started}] s"
if {$violations || $antennas || $unrouted} {
  error "crosstalk_cure: the spaced layout has $violations router violations, $antennas antenna violations and $unrouted unrouted nets"
}
