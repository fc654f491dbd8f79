# Partition clock tree

source $::env(FLOW_DIR)/part_common.tcl
source $::env(FLOW_DIR)/clock_trees.tcl
read_partition place 0

# Build the trees on plain timing. With crosstalk counted the builder aimed
# its leaves at sharper edges, and the registers came 76 ps earlier at SS,
# far ahead of the spine's.
time_plainly
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the register files off the clock. The tree builder would give them a
# macro tree of their own, clocked apart from the registers that feed them.
set macro_pins [macro_clock_pins]
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "took [llength $macro_pins] register file clock pins off clk"

# Build the register tree, the spare flops among its sinks. The builder
# spends skew on timing unless it is bounded, and registers at ports must
# stay near the mean arrival, so the tool settings give it a skew bound.
set tree_limits $::env(TREE_LIMITS)

# Let a leaf buffer drive up to 28 registers. Left to choose, the builder
# cut the leaves to about 11 registers on the placement with spares, and
# its 286 buffers drew 0.27 mW more than release 1.1's tree. At 28 it built
# 175 buffers with a slew of 45 ps at SS at the registers.
set leaf_sinks 28
estimate_parasitics -placement
build_clock_tree {*}$tree_limits -sink_clustering_size $leaf_sinks
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

# Move the tree's buffers that join both channels down into the band. The
# two middle macro columns stand back to back and block M1 to M4, so such a
# net can only cross below them, and from the channel mouths the router took
# it through the crowded band three to four times as long, 30 to 50 ps late.
set band_top [expr {[tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]] - round(($macro_halo + 1.5) * $dbu)}]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set reach [expr {5 * $dbu}]
proc lower_crossing_buffers {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[$net getSigType] != "CLOCK" && ![string match clk* [$net getName]]} {
      continue
    }
    set xs [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [lindex [[$iterm getInst] getLocation] 0] : [continue]}
    }]
    lassign [$inst getLocation] x y
    if {[llength $xs] && [tcl::mathfunc::min {*}$xs] < $::middle - $::reach \
        && [tcl::mathfunc::max {*}$xs] > $::middle + $::reach && $y > $::band_top} {
      $inst setLocation $x $::band_top
      incr moved
    }
  }
  detailed_placement
  puts "moved $moved clock buffers that join both channels into the band"
}
lower_crossing_buffers
estimate_parasitics -placement

# Find the tree nets ahead of the clock gates that carry the clock upright,
# with the arrival at each driver
set tree_nets {}
foreach net [lrange [ungated_nets [$block findNet clk] 0] 1 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      set arrival [clock_arrival [get_pins [$driver getName]/Y] slow]
      lappend tree_nets [list $net $arrival $x $y]
    }
  }
}
puts "[llength $tree_nets] tree nets ahead of the clock gates"

# Hang the register files on the register tree, earlier than the registers.
# A later macro clock would add its offset to the hold need of every macro
# input, so the macros lead the mean register arrival at SS by about
# macro_clock_lead. The tree nets near the macros are all late in the tree,
# so each channel's six macros get a tree of their own below one buffer,
# built by the tree builder, and the buffer is fed from the port or the early
# tree net that brings the channel nearest its lead.
set macro_clock_lead 65
set macro_root_cell BUFx4f_ASAP7_75t_R
set macro_delay_cell BUFx2_ASAP7_75t_R
set macro_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set macro_root_cells {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set macro_delay_step 15
set mean [mean_clock_arrival clk slow]
puts "mean register arrival at SS [format %.1f $mean] ps, macro clock target [format %.1f [expr {$mean - $macro_clock_lead}]] ps"

# Offer the port as well, with the macro tree's buffer by its pin
set port_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + $dbu}]
set feeds [concat [list [list $port_net 0.0 $root_x $root_y]] \
  [lmap candidate [lsort -real -index 1 $tree_nets] {
    expr {[lindex $candidate 1] < $mean - $macro_clock_lead - 100 ? $candidate : [continue]}
  }]]
puts "[llength $feeds] nets can feed a macro tree"

proc set_feed {buffer candidate} {
  lassign $candidate net arrival x y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
}

# Size a cell ahead of the macros to each of the cells given in turn, and
# keep the one that brings the macros' mean lead nearest the target
proc size_for_lead {name cells iterms} {
  set best ""
  foreach cell $cells {
    replace_cell $name $cell
    estimate_parasitics -placement
    set times [lmap iterm $iterms { clock_arrival [get_pins [pin_name $iterm]] slow }]
    set lead [expr {[mean_clock_arrival clk slow] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$best == "" || abs($lead - $::macro_clock_lead) < abs([lindex $best 0] - $::macro_clock_lead)} {
      set best [list $lead $cell]
    }
  }
  replace_cell $name [lindex $best 1]
  estimate_parasitics -placement
  return $best
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

foreach channel {0 1} {
  set iterms [lmap iterm $macro_pins {
    expr {[regexp "_r${channel}\\." [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  foreach iterm $iterms {
    $iterm connect $port_net
  }
  set macro_root [insert_buffer -buffer_cell $macro_root_cell -load_pins [get_pins [lmap iterm $iterms { pin_name $iterm }]] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name ${macro_clock_prefix}_$channel -net_name ${macro_clock_prefix}_$channel]
  set macro_root [$block findInst [get_full_name $macro_root]]
  set macro_net [[$macro_root findITerm Y] getNet]

  # Build the channel's tree on each feed and keep the latest one that still
  # leads by the target, since a delay can only take lead away
  set best ""
  foreach candidate $feeds {
    set_feed $macro_root $candidate
    build_clock_tree -clk_nets [$macro_net getName] {*}$tree_limits
    estimate_parasitics -placement
    set times [lmap iterm $iterms { clock_arrival [get_pins [pin_name $iterm]] slow }]
    set lead [expr {[mean_clock_arrival clk slow] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    puts "channel $channel fed from [[lindex $candidate 0] getName]: macros lead by [format %.1f $lead] ps"
    set early [expr {$lead >= $macro_clock_lead - $macro_delay_step / 2.0}]
    if {$best == "" || ($early && (![lindex $best 2] || $lead < [lindex $best 0])) || (!$early && ![lindex $best 2] && $lead > [lindex $best 0])} {
      set best [list $lead $candidate $early]
    }
  }
  lassign $best lead candidate
  set_feed $macro_root $candidate
  build_clock_tree -clk_nets [$macro_net getName] {*}$tree_limits
  puts "channel $channel: macro tree fed from [[lindex $candidate 0] getName]"

  # Delay the channel's root while its macros lead by more than half a step
  # over the target, and keep a delay only where it brings the lead nearer.
  # Where no tree net is early enough to feed the root, the port alone put
  # the macros about 15 ps further ahead, which every macro input then needs
  # as hold.
  set delays 0
  while {$lead - $macro_clock_lead > $macro_delay_step / 2.0 && $delays < 3} {
    lassign [$macro_root getLocation] x y
    set delay [insert_buffer -buffer_cell $macro_delay_cell -load_pins [get_pins [$macro_root getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${macro_clock_prefix}_delay_${channel}_$delays -net_name ${macro_clock_prefix}_delay_${channel}_$delays]
    set delay [get_full_name $delay]
    lassign [size_for_lead $delay $macro_delay_cells $iterms] trial cell
    if {abs($trial - $macro_clock_lead) >= abs($lead - $macro_clock_lead)} {
      remove_buffers [list $delay]
      estimate_parasitics -placement
      break
    }
    set lead $trial
    incr delays
    puts "channel $channel with $delays delay buffers, the last $cell: macros lead by [format %.1f $lead] ps"
  }

  # Size the root to the lead nearest the target
  lassign [size_for_lead [$macro_root getName] $macro_root_cells $iterms] lead cell
  puts "channel $channel with its root $cell: macros lead by [format %.1f $lead] ps"
}

# Report the macro clocks against the registers
lower_crossing_buffers
estimate_parasitics -placement
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set leads [lmap iterm $macro_pins {
    expr {$mean - [clock_arrival [get_pins [pin_name $iterm]] $corner]}
  }]
  puts "at $corner the macros lead the mean register arrival by [format %.1f [tcl::mathfunc::min {*}$leads]] to [format %.1f [tcl::mathfunc::max {*}$leads]] ps"
}

# Legalize the new buffers
detailed_placement

# Read the constraints again, so that port budgets follow the tree
read_constraints
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

# Repair setup at both corners
repair_design
repair_timing -setup
detailed_placement

# Delay each input whose loads all miss hold at FF with one hold cell at
# its pin, and a buffer behind it for the wire. Each write-back bit feeds both
# copies of W2, and a hold cell at every load doubled the cells and their
# wires in the band, which then overflowed in global routing. A hold cell
# alone on that wire broke the slew limit. The hold cell is the least that
# covers the smallest miss with the buffer's delay.
unset_dont_use $hold_cells
estimate_parasitics -placement
proc endpoint_slacks {corner side} {
  with_output_to_variable text {
    report_checks -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
  }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} [string trim $line] -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}
set fast_hold [endpoint_slacks fast min]
set slow_setup [endpoint_slacks slow max]
set port_driver BUFx2_ASAP7_75t_R
set port_delays {HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 37 HB3xp67_ASAP7_75t_R 45 HB4xp67_ASAP7_75t_R 53}
set index 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name == "clk"} {
    continue
  }
  set least ""
  set setup ""
  foreach pin [get_fanout -from $port -endpoints_only] {
    set pin_name [get_full_name $pin]
    if {![dict exists $fast_hold $pin_name]} {
      set least ""
      break
    }
    set slack [dict get $fast_hold $pin_name]
    set least [expr {$least == "" ? $slack : min($least, $slack)}]
    if {[dict exists $slow_setup $pin_name]} {
      set slack [dict get $slow_setup $pin_name]
      set setup [expr {$setup == "" ? $slack : min($setup, $slack)}]
    }
  }
  if {$least == "" || $least > -20 || ($setup != "" && $setup < 150)} {
    continue
  }
  set cell [lindex $port_delays 0]
  foreach {candidate delay} $port_delays {
    set cell $candidate
    if {$delay >= -$least} {
      break
    }
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  set delay [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -location $location \
    -buffer_name ${hold_prefix}_port_$index -net_name ${hold_prefix}_port_$index]
  set delay [$block findInst [get_full_name $delay]]
  set driver [insert_buffer -buffer_cell $port_driver -net [get_nets [[[$delay findITerm Y] getNet] getName]] -location $location \
    -buffer_name ${hold_prefix}_port_driver_$index -net_name ${hold_prefix}_port_driver_$index]
  # Hold the driver as a buffer. Hold repair sized such drivers to slow hold
  # cells, whose edge on the wire to the loads then took up to 280 ps at SS
  # with crosstalk.
  set_dont_touch $driver
  incr index
}
puts "put hold cells at $index input ports"
detailed_placement

# Repair the remaining hold misses at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -hold_missed_only
keep_hold_cells
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_placement.rpt

# Report
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/cts_hold_$corner.rpt
}
report_stage cts
report_design_area

save_stage cts
