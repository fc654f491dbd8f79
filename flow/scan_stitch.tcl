# Scan stitch by location

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
read_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/clock_port.tcl

# Sort flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }
}

# Order one strip of flops back and forth in lanes about 12 um wide, an even
# number of them, so that a chain starts and ends on the side of its ports.
# Strips across x suit ports on the bottom edge, strips across y the left edge.
proc serpentine {flops strips} {
  set across [expr {$strips == "x" ? 1 : 2}]
  set along [expr {$strips == "x" ? 2 : 1}]
  set flops [lsort -integer -index $across $flops]
  set low [lindex $flops 0 $across]
  set high [lindex $flops end $across]
  set lanes [expr {2 * max(1, round(($high - $low) / 24000.0))}]
  set per_lane [expr {int(ceil(double([llength $flops]) / $lanes))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $flops [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    if {$lane % 2 == 0} {
      lappend order {*}[lsort -integer -index $along $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index $along $part]
    }
  }
  return $order
}

# Find the net of a port, or make one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on a flop output, or make one
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# Find the cell output that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Take a tie cell off a net, and remove it once it drives nothing
proc drop_tie {net} {
  set driver [net_driver $net]
  if {$driver == "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "[$net getName] is not held by a tie cell"
  }
  set tie [$driver getInst]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Remove a tie cell that drives nothing
proc drop_tie_cell {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "[$inst getName] holds a scan output and is not a tie cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Drive a scan output from the last flop. The RTL holds the output low, through
# a tie cell or a port buffer fed by one: the buffer is kept and fed anew.
proc drive_scan_out {block db net source_net near} {
  set driver [net_driver $net]
  if {$driver == ""} {
    error "[$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set input [$inst getFirstInput]
    set held [$input getNet]
    $input disconnect
    $input connect $source_net
    drop_tie $held
    return
  }
  $driver disconnect
  drop_tie_cell $inst
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [$net getName]_scan_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
}

# Stitch each domain's chains by location and list them
set out [open $build/reports/scan_chains.rpt w]
foreach chain $scan_chains {
  lassign $chain clock ports
  if {![dict exists $domains $clock]} {
    error "no flops on clock $clock"
  }
  set flops [lsort -integer -index [expr {$scan_strips == "x" ? 1 : 2}] [dict get $domains $clock]]
  dict unset domains $clock
  set count [llength $flops]
  set per_chain [expr {int(ceil(double($count) / [llength $ports]))}]
  set first 0
  foreach port $ports {
    set strip [serpentine [lrange $flops $first [expr {$first + $per_chain - 1}]] $scan_strips]
    incr first $per_chain
    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop $strip {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }
    drive_scan_out $block $db [port_net $block "scan_out\[$port\]"] $previous [lrange [lindex $strip end] 1 2]
    set length [llength $strip]
    puts "chain $port on $clock: $length flops"
    puts $out "chain $port clock $clock flops $length"
    if {$length > $scan_max_flops} {
      puts "chain $port holds $length flops, above the aim of $scan_max_flops"
    }
    foreach flop $strip {
      puts $out "  [[lindex $flop 0] getName]"
    }
  }
}
close $out

if {[dict size $domains] > 0} {
  error "flops on clocks without chains: [dict keys $domains]"
}

global_connect
save_stage scan_stitch
