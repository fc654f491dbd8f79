# Top clock tree: the H-tree, the spine's trees and repair

source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/clock_trees.tcl
read_top place 0

# Balance the trees on plain timing, as the clock limits are judged
time_plainly
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the tree's estimates on M5, since the platform's clock wire is 2.7
# times as resistive
set_wire_rc -clock -layer M5

# Build the H-tree and hold its buffers where it puts them
source $build/htree.tcl
detailed_placement
foreach name $htree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $htree_cells]
puts "built the H-tree: [llength $htree_cells] buffers"

# Take the checkpoint banks off the clock. The tree builder would give them a
# macro tree of their own, clocked apart from the registers that feed them.
set bank_pins [bank_clock_pins]
foreach pin $bank_pins {
  disconnect_pin $htree_spine_tap_net $pin
}
puts "took [llength $bank_pins] bank clock pins off $htree_spine_tap_net"

# Take the spare flops in the strips along the die's edges off the spine's
# tap as well: they get trees of their own below. Built into the spine's
# tree, their branches of about 130 um past the partitions made the spine's
# registers about 35 ps later.
set die [$block getDieArea]
set band_low [$die yMin]
set band_high [$die yMax]
foreach pin $htree_partition_pins {
  set box [[$block findInst [file dirname $pin]] getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set strip_spares [dict create bottom {} top {}]
foreach iterm [spare_flops $htree_spine_tap_net] {
  set inst [$iterm getInst]
  set y [lindex [$inst getLocation] 1]
  if {$y < $band_low} {
    dict lappend strip_spares bottom [$inst getName]/CLK
  } elseif {$y > $band_high} {
    dict lappend strip_spares top [$inst getName]/CLK
  }
}
dict for {side pins} $strip_spares {
  foreach pin $pins {
    disconnect_pin $htree_spine_tap_net $pin
  }
  puts "took [llength $pins] spare flops in the $side strip off $htree_spine_tap_net"
}

# Build a tree behind each clock gate first, so that the spine's tree below
# its tap hangs each gate early by the time behind it
proc gated_nets {tap} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $tap] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]]
    }
  }
  return $found
}
set gated [gated_nets $htree_spine_tap_net]
puts "[llength $gated] gated clock nets below the spine tap"
set tree_limits $::env(TREE_LIMITS)
estimate_parasitics -placement
# Free the clock gates for sizing. Held at ICGx1, the checkpoint words' gates
# put their registers 70 ps behind the rest of the spine.
unset_dont_use [get_lib_cells ICG*_ASAP7_75t_R]
# Build the spine's trees from the RVT buffers and inverters that the
# partitions' trees are made of, so that both scale alike from SS to FF.
# Left to pick, the tree builder took SLVT and LVT cells (125 and 33 of 178),
# whose delay keeps 56% of its SS value at FF against 50% for the
# partitions' RVT trees, which put the spine's registers 18 ps after the
# partitions' at FF when balanced at SS (record "Clock balance at both
# corners"). The clock gates are sized among the RVT ones for the same
# reason.
set tree_cells [lsort -unique [lmap cell [get_lib_cells {BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINVDCx*_ASAP7_75t_R}] {
  set name [get_name $cell]
  expr {[string match *xp* $name] ? [continue] : $name}
}]]
set tree_cell_options [list -buf_list $tree_cells -root_buf $tree_cells -sink_clustering_buffer $tree_cells]
build_clock_tree -clk_nets $gated {*}$tree_cell_options {*}$tree_limits
# The gated trees come out RVT, but the spine's build resized 104 of their
# cells to SLVT to balance them: hold them as built, so that the spine's
# build hangs the gates earlier instead.
set gated_cells [lmap inst [$block getInsts] { expr {[string match clkbuf* [$inst getName]] ? [$inst getName] : [continue]} }]
set_dont_touch [get_cells $gated_cells]
build_clock_tree -clk_nets $htree_spine_tap_net {*}$tree_cell_options {*}$tree_limits
unset_dont_touch [get_cells $gated_cells]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# The partitions' registers sit at each tap's arrival plus the mean latency
# that the partition's hand-off states from its clock pin at each corner
proc partition_register_latency {corner} {
  set lib [lsearch -inline $::env(MACRO_LIBS) *_slow.lib]
  set facts [string map [list _slow.lib _${corner}_clock.txt] $lib]
  set in [open $facts]
  set text [read $in]
  close $in
  if {![regexp -line {^register_mean_ps ([-0-9.]+)$} $text -> latency]} {
    error "$facts states no register_mean_ps"
  }
  return $latency
}
set tap_box [[$block findInst $htree_spine_tap_net] getBBox]
set tap_xy [list [expr {[$tap_box xMin] / double($dbu)}] [expr {[$tap_box yMin] / double($dbu)}]]
proc partition_taps {{corner slow}} {
  lmap pin $::htree_partition_pins { clock_arrival [get_pins $pin] $corner }
}

# The two delays below stop on the estimates of placement, which differ
# from the routed wires. Over the trial layouts of the first balanced trees
# (two to four of each) the routes moved the spine's tap by under 4 ps
# against the partitions' taps and the spine's registers about 10 ps later
# against the partitions' registers. Each target allows for that, and a step
# adds about 20 ps at SS.

# Delay the spine's branch ahead of its tap while the tap leads the mean
# partition tap at SS, as the plan's fifth branch is delayed to match the
# partition taps. The tree below the tap loads the branch, so this follows
# the spine's tree. A step is coarse here: with a lead of 5.5 ps left, the
# routed taps spread over 15.2 ps at SS, and with one more buffer over
# 12.4 ps.
# A delay stays only where it narrows the five taps' spread: with a lead of
# 5.3 ps on the first layout with spares, a delay put the spine's tap
# 15 ps behind, and the routed taps spread over 19.4 ps.
proc tap_spread {} {
  set taps [concat [partition_taps] [list [clock_arrival [get_pins $::htree_spine_tap_net/Y] slow]]]
  expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}
}
set tap_match 0
for {set round 0} {$round < 4} {incr round} {
  set tap_mean [lindex [spread [partition_taps]] 0]
  set gap [expr {$tap_mean - [clock_arrival [get_pins $htree_spine_tap_net/Y] slow]}]
  set before [tap_spread]
  puts "spine tap leads the mean partition tap by [format %.1f $gap] ps at SS, taps spread over [format %.1f $before] ps"
  if {$gap <= $tap_match} {
    break
  }
  unset_dont_touch [get_cells $htree_spine_tap_net]
  set delay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $htree_spine_tap_net/A] -location $tap_xy \
    -buffer_name spine_tap_delay -net_name spine_tap_delay]
  estimate_parasitics -placement
  if {[tap_spread] >= $before} {
    set delay [$block findInst [get_full_name $delay]]
    set ahead [[$delay findITerm A] getNet]
    set behind [[$delay findITerm Y] getNet]
    set tap_input [[$block findInst $htree_spine_tap_net] findITerm A]
    $tap_input disconnect
    $tap_input connect $ahead
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $behind
    set_dont_touch [get_cells $htree_spine_tap_net]
    estimate_parasitics -placement
    puts "a delay ahead of the spine's tap would widen the taps' spread to more than [format %.1f $before] ps, so none is added"
    break
  }
  set_dont_touch [get_cells $htree_spine_tap_net]
}

# Delay the spine's tree until the mean of its registers meets the
# partitions' mean register arrival at SS and at FF. The budgets of the
# ports count from the mean arrival over all the block's registers, four
# fifths of which are the partitions', so a spine ahead of them loses that
# lead on every port path, and one behind them takes it from hold.
#
# The delays stand after the tap, so that the tap itself stays with the
# partitions' taps (the plan's limit of 15 ps on their spread). Each kind's
# step is measured once at both corners, the mix whose summed steps leave
# the larger of the two corners' misses least is built, and the result is
# measured again. A delay cell here, which drives the whole tree, took 237 ps
# at SS for a step, too coarse to use.
#
# Each target allows for the routes: on the first layout with every spine
# tree and gate RVT, flat timing of the extracted layout put the spine's
# registers 17.4 ps earlier at SS and 12.9 ps earlier at FF against the
# partitions' than this stage's estimate did (record "Clock balance at both
# corners"). The offset follows the tree's make-up: with the gated trees
# left to the tree builder it was 11 to 12 ps at SS and 9 at FF over three
# layouts, so it is measured again whenever the tree's cells change. With
# the partition's leaves of up to 28 registers and the spares of release
# 1.2, the stage's estimate of -17.7 ps at SS and -15.6 ps at FF came out as
# -15.6 and -12.1 ps in flat timing, an offset of 2.1 and 3.5 ps (record
# "Spare cells"). With the top's crosstalk cures off (record "Top power of
# release 1.2") the stage read -10.8 and -13.0 ps without delays, behind
# both targets, so no delay is built; flat timing then put the spine 0.1 ps
# behind the partitions' mean at SS and 3.7 ps behind at FF.
set spine_targets {slow -2 fast -4}
# Cell, place (after the tap) and most copies
set spine_steps {
  BUFx12f_ASAP7_75t_R after 8
}
set partition_latency [dict create slow [partition_register_latency slow] fast [partition_register_latency fast]]
set tap_xy [list [expr {[$tap_box xMax] / double($dbu)}] [expr {[$tap_box yMin] / double($dbu)}]]
proc spine_gaps {} {
  lmap corner {slow fast} {
    set partition_mean [expr {[lindex [spread [partition_taps $corner]] 0] + [dict get $::partition_latency $corner]}]
    set spine_mean [lindex [spread [dict values [dict get [::clock_arrival::sinks clk] $corner]]] 0]
    expr {$partition_mean - $spine_mean}
  }
}
proc spine_miss {gaps} {
  lassign $gaps slow fast
  tcl::mathfunc::max [expr {abs($slow - [dict get $::spine_targets slow])}] [expr {abs($fast - [dict get $::spine_targets fast])}]
}
# Each insertion, trials too, gets names of its own: a name used before
# stops insert_buffer
set spine_delay_count 0
proc add_spine_delay {cell place} {
  incr ::spine_delay_count
  set names [list -buffer_name spine_clock_delay_$::spine_delay_count -net_name spine_clock_delay_net_$::spine_delay_count]
  unset_dont_touch [get_cells $::htree_spine_tap_net]
  if {$place == "after"} {
    set inst [insert_buffer -buffer_cell $cell -net $::htree_spine_tap_net -location $::tap_xy {*}$names]
  } else {
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $::htree_spine_tap_net/A] -location $::tap_xy {*}$names]
  }
  set_dont_touch [get_cells $::htree_spine_tap_net]
  estimate_parasitics -placement
  return [get_full_name $inst]
}
# Take a trial's cell out again. Of its two nets, the one that keeps the
# tap's name or lies ahead of the cell stays: the other net's pins join it,
# and the other net goes. (insert_buffer -net gives the new name to the net
# on the driver's side.)
proc remove_spine_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[$output getName] == $::htree_spine_tap_net} {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  unset_dont_touch [get_cells $::htree_spine_tap_net]
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $keep
    }
  }
  set_dont_touch [get_cells $::htree_spine_tap_net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  if {[$block findNet $::htree_spine_tap_net] == "NULL"} {
    error "spine balance: net $::htree_spine_tap_net lost with $name"
  }
  estimate_parasitics -placement
}
set start [spine_gaps]
puts "spine registers lead the partitions' registers by [format %.1f [lindex $start 0]] ps at SS and [format %.1f [lindex $start 1]] ps at FF, without delays"

# One step of each kind
set steps {}
foreach {cell place most} $spine_steps {
  set name [add_spine_delay $cell $place]
  set trial [spine_gaps]
  remove_spine_delay $name
  set step [lmap before $start after $trial { expr {$before - $after} }]
  puts "  one $cell $place the tap: [format %.1f [lindex $step 0]] ps at SS and [format %.1f [lindex $step 1]] ps at FF"
  lappend steps [list $cell $place $most $step]
}

# Every mix within the counts, by its summed steps
set mixes {{}}
foreach entry $steps {
  set most [lindex $entry 2]
  set grown {}
  foreach mix $mixes {
    for {set count 0} {$count <= $most} {incr count} {
      lappend grown [concat $mix $count]
    }
  }
  set mixes $grown
}
set best ""
foreach mix $mixes {
  set gaps $start
  foreach count $mix entry $steps {
    set gaps [lmap gap $gaps step [lindex $entry 3] { expr {$gap - $count * $step} }]
  }
  set cells [tcl::mathop::+ {*}$mix]
  if {$best == "" || [spine_miss $gaps] < [lindex $best 1] - 0.5 ||
      ([spine_miss $gaps] < [lindex $best 1] + 0.5 && $cells < [lindex $best 2])} {
    set best [list $mix [spine_miss $gaps] $cells $gaps]
  }
}
puts "spine mix [lindex $best 0] predicts [format %.1f [lindex $best 3 0]] and [format %.1f [lindex $best 3 1]] ps"

# Build the mix: delays ahead of the tap first, then those after it
set spine_delays {}
foreach place {ahead after} {
  foreach count [lindex $best 0] entry $steps {
    if {[lindex $entry 1] != $place} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set last_delay [add_spine_delay [lindex $entry 0] $place]
      lappend spine_delays [lrange $entry 0 1]
    }
  }
}
set gaps [spine_gaps]
puts "spine registers lead the partitions' registers by [format %.1f [lindex $gaps 0]] ps at SS and [format %.1f [lindex $gaps 1]] ps at FF"

# A step of about 20 ps at SS is coarse against a window of 5 ps at each
# corner, and the buffers' steps keep about the same share of their SS
# delay at FF. A smaller buffer next to the tap, which drives only the next
# delay buffer, slows mostly at SS: on the first RVT layout a BUFx4f in
# place of a BUFx12f there moved the spine 27.4 ps at SS and 7.6 ps at FF.
# With one buffer fewer, as many as the mix, and one more, size the buffer
# next to the tap to each RVT buffer in turn, measure, and build the count
# and size that leave the larger miss least.
set delay_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
proc size_delay {name cell} {
  replace_cell [get_cells $name] [lindex [get_lib_cells $cell] 0]
  estimate_parasitics -placement
}
if {[llength $spine_delays] > 0 && [lsort -unique [lmap delay $spine_delays { lindex $delay 1 }]] == "after"} {
  set nearest [list $last_delay]
  lappend nearest [add_spine_delay BUFx12f_ASAP7_75t_R after]
  set best [list [llength $spine_delays] BUFx12f_ASAP7_75t_R [spine_miss $gaps] $gaps]
  for {set count [expr {[llength $spine_delays] + 1}]} {$count >= max(1, [llength $spine_delays] - 1)} {incr count -1} {
    set name [lindex $nearest end]
    foreach size $delay_sizes {
      size_delay $name ${size}_ASAP7_75t_R
      set trial [spine_gaps]
      puts "  $count delays, $size next to the tap: leads [format %.1f [lindex $trial 0]] ps at SS and [format %.1f [lindex $trial 1]] ps at FF"
      if {[spine_miss $trial] < [lindex $best 2] - 0.05} {
        set best [list $count ${size}_ASAP7_75t_R [spine_miss $trial] $trial]
      }
    }
    size_delay $name BUFx12f_ASAP7_75t_R
    if {$count > max(1, [llength $spine_delays] - 1)} {
      remove_spine_delay $name
      set nearest [lrange $nearest 0 end-1]
      if {[llength $nearest] == 0} {
        # the mix's own last but one
        set nearest [list [lindex [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
          expr {[string match spine_clock_delay_* [$inst getName]] ? [$inst getName] : [continue]}
        }]] end]]
      }
    }
  }
  # Now at the smallest count tried: add back up to the best count, then size
  set have [expr {max(1, [llength $spine_delays] - 1)}]
  for {} {$have < [lindex $best 0]} {incr have} {
    set last_delay [add_spine_delay BUFx12f_ASAP7_75t_R after]
    lappend nearest $last_delay
  }
  size_delay [lindex $nearest end] [lindex $best 1]
  set spine_delays [lrepeat [lindex $best 0] {BUFx12f_ASAP7_75t_R after}]
  lset spine_delays end 0 [lindex $best 1]
  set gaps [spine_gaps]
  puts "spine registers lead the partitions' registers by [format %.1f [lindex $gaps 0]] ps at SS and [format %.1f [lindex $gaps 1]] ps at FF, with [lindex $best 0] delays and [lindex $best 1] next to the tap"

  # Then size the two buffers nearest the tap together, over the sizes
  # between those that the count's steps bracket, for finer steps still
  set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spine_clock_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $names] != [llength $spine_delays]} {
    error "spine balance: [llength $names] delay buffers stand, [llength $spine_delays] were built"
  }
  if {[llength $names] >= 2} {
    set pair [list [lindex $spine_delays end-1 0] [lindex $spine_delays end 0]]
    set best_pair [list $pair [spine_miss $gaps] $gaps]
    foreach second {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
      size_delay [lindex $names end-1] ${second}_ASAP7_75t_R
      foreach first {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
        size_delay [lindex $names end] ${first}_ASAP7_75t_R
        set trial [spine_gaps]
        puts "  $second then $first next to the tap: leads [format %.1f [lindex $trial 0]] ps at SS and [format %.1f [lindex $trial 1]] ps at FF"
        if {[spine_miss $trial] < [lindex $best_pair 1] - 0.05} {
          set best_pair [list [list ${second}_ASAP7_75t_R ${first}_ASAP7_75t_R] [spine_miss $trial] $trial]
        }
      }
    }
    size_delay [lindex $names end-1] [lindex $best_pair 0 0]
    size_delay [lindex $names end] [lindex $best_pair 0 1]
    lset spine_delays end-1 0 [lindex $best_pair 0 0]
    lset spine_delays end 0 [lindex $best_pair 0 1]
    set gaps [spine_gaps]
    puts "spine registers lead the partitions' registers by [format %.1f [lindex $gaps 0]] ps at SS and [format %.1f [lindex $gaps 1]] ps at FF, with [lindex $best_pair 0] nearest the tap"
  }
}
puts "spine balanced with [llength $spine_delays] delays: $spine_delays"

# Hang the banks on the register tree, earlier than the registers, below one
# buffer between their clock pins. A later bank clock would add its offset to
# the hold need of every bank input. Try the tap and each tree net ahead of
# the gates that is early enough as the buffer's feed, and keep the one
# nearest the lead.
set bank_lead 45
set strip_buffers {}
set strip_root_cell BUFx8_ASAP7_75t_R
set spine_mean [lindex [spread [dict values [dict get [::clock_arrival::sinks clk] slow]]] 0]
set bank_target [expr {$spine_mean - $bank_lead}]
puts "mean spine register arrival at SS [format %.1f $spine_mean] ps, bank clock target [format %.1f $bank_target] ps"
set bank_xy [list 0 0]
foreach pin $bank_pins {
  lassign [[[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] findITerm clk] getAvgXY] found x y
  set bank_xy [list [expr {[lindex $bank_xy 0] + $x / double($dbu) / [llength $bank_pins]}] [expr {[lindex $bank_xy 1] + $y / double($dbu) / [llength $bank_pins]}]]
}
foreach pin $bank_pins {
  connect_pin $htree_spine_tap_net $pin
}
set bank_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $bank_pins] -location $bank_xy \
  -buffer_name bank_clock -net_name bank_clock]
set bank_buffer [$block findInst [get_full_name $bank_buffer]]

proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] && [$iterm getInst] ne $::bank_buffer
        && [$iterm getInst] ni $::strip_buffers} {
      lappend found {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}
set feeds {}
foreach net [tree_nets [$block findNet $htree_spine_tap_net]] {
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] slow]
  if {$arrival < $bank_target} {
    lappend feeds [list $net $arrival]
  }
}
set feeds [lrange [lsort -real -decreasing -index 1 $feeds] 0 39]
set best ""
foreach feed $feeds {
  set input [$bank_buffer findITerm A]
  $input disconnect
  $input connect [lindex $feed 0]
  estimate_parasitics -placement
  set times [lmap pin $bank_pins { clock_arrival [get_pins $pin] slow }]
  set lead [expr {$spine_mean - [lindex [spread $times] 0]}]
  puts "banks fed from [[lindex $feed 0] getName]: lead [format %.1f $lead] ps"
  if {$best == "" || abs($lead - $bank_lead) < abs([lindex $best 0] - $bank_lead)} {
    set best [list $lead [lindex $feed 0]]
  }
}
set input [$bank_buffer findITerm A]
$input disconnect
$input connect [lindex $best 1]
puts "banks fed from [[lindex $best 1] getName], lead [format %.1f [lindex $best 0]] ps"

# Give the spare flops of each strip a tree of their own below one buffer
# at the band's edge next to the channel, and feed it from the net of the
# spine's tree that brings their mean arrival nearest the spine's registers
set strip_buffers {}
dict for {side pins} $strip_spares {
  if {![llength $pins]} {
    continue
  }
  foreach pin $pins {
    connect_pin $htree_spine_tap_net $pin
  }
  set edge [expr {$side == "bottom" ? $band_low + 2 * $dbu : $band_high - 2 * $dbu}]
  set root [insert_buffer -buffer_cell $strip_root_cell -load_pins [get_pins $pins] \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {$edge / double($dbu)}]] \
    -buffer_name spare_clock_$side -net_name spare_clock_$side]
  set root [$block findInst [get_full_name $root]]
  lappend strip_buffers $root
  build_clock_tree -clk_nets [[[$root findITerm Y] getNet] getName] {*}$tree_cell_options {*}$tree_limits
  estimate_parasitics -placement

  # Measure the tree's delay from the tap, then try the tree nets nearest
  # the arrival that the strip needs
  set tap_arrival [clock_arrival [get_pins $htree_spine_tap_net/Y] slow]
  set insertion [expr {[lindex [spread [lmap pin $pins { clock_arrival [get_pins $pin] slow }]] 0] - $tap_arrival}]
  set feeds {}
  foreach net [tree_nets [$block findNet $htree_spine_tap_net]] {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] slow]
    lappend feeds [list $net [expr {abs($arrival + $insertion - $spine_mean)}]]
  }
  set best ""
  foreach feed [lrange [lsort -real -index 1 $feeds] 0 7] {
    set input [$root findITerm A]
    $input disconnect
    $input connect [lindex $feed 0]
    estimate_parasitics -placement
    set lead [expr {$spine_mean - [lindex [spread [lmap pin $pins { clock_arrival [get_pins $pin] slow }]] 0]}]
    if {$best == "" || abs($lead) < abs([lindex $best 0])} {
      set best [list $lead [lindex $feed 0]]
    }
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  set fast_mean [lindex [spread [dict values [dict get [::clock_arrival::sinks clk] fast]]] 0]
  set fast_lead [expr {$fast_mean - [lindex [spread [lmap pin $pins { clock_arrival [get_pins $pin] fast }]] 0]}]
  puts "[llength $pins] spare flops in the $side strip fed from [[lindex $best 1] getName], [format %.1f $insertion] ps below the tap: lead [format %.1f [lindex $best 0]] ps at SS and [format %.1f $fast_lead] ps at FF"
}

# Build axi_clk's tree below its tap, which the H-tree's script put beside
# the spine's tap on the same cells and wires as clk
build_clock_tree -clk_nets $htree_follower_tap_net {*}$tree_cell_options {*}$tree_limits
estimate_parasitics -placement

# Give axi_clk's branch the spine branch's delay buffers, each at its own tap
set follower_tap [$block findInst $htree_follower_tap_net]
set follower_box [$follower_tap getBBox]
set follower_xy [list [expr {[$follower_box xMin] / double($dbu)}] [expr {[$follower_box yMin] / double($dbu)}]]
proc count_cells {pattern} {
  llength [lmap inst [[ord::get_db_block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
}
unset_dont_touch [get_cells $htree_follower_tap_net]
for {set index 0} {$index < [count_cells spine_tap_delay*]} {incr index} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $htree_follower_tap_net/A] -location $follower_xy \
    -buffer_name axi_clk_tap_delay -net_name axi_clk_tap_delay
}
foreach delay $spine_delays {
  lassign $delay cell place
  if {$place == "after"} {
    insert_buffer -buffer_cell $cell -net $htree_follower_tap_net -location $follower_xy \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
  } else {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $htree_follower_tap_net/A] -location $follower_xy \
      -buffer_name axi_clk_ahead_delay -net_name axi_clk_ahead_delay
  }
}
set_dont_touch [get_cells $htree_follower_tap_net]
puts "axi_clk branch: [count_cells axi_clk_tap_delay*] delay buffers and [count_cells axi_clk_ahead_delay*] delay cells ahead of its tap, [count_cells axi_clk_delay*] buffers behind it"

# The cells between a tap and a register's clock pin, from the register up
proc clock_path {iterm tap} {
  set cells {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      error "no driver on the clock net [[$iterm getNet] getName]"
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $tap} {
      return $cells
    }
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# The clock paths from a tap to the registers of a clock that stand west of reach
proc clock_paths {clock tap reach} {
  set block [ord::get_db_block]
  set paths {}
  foreach pin [dict keys [dict get [::clock_arrival::sinks $clock] slow]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] <= $reach} {
      lappend paths [clock_path [sta::sta_to_db_pin $pin] $tap]
    }
  }
  return $paths
}
proc mean_length {paths} {
  expr {double([tcl::mathop::+ {*}[lmap path $paths { llength $path }]]) / [llength $paths]}
}

# Add buffers of the kind that the spine's tree uses most on the paths to the
# registers at the left end, ahead of axi_clk's tree, until its registers no
# longer lead those at SS by more than half a buffer. Equal cell counts leave
# axi_clk 74 ps ahead at SS and 42 ps at FF, since the spine's levels drive
# longer wires and more loads, and cells of one kind close both corners
# together.
set reach 0
foreach pin [dict keys [dict get [::clock_arrival::sinks axi_clk] slow]] {
  set reach [tcl::mathfunc::max $reach [lindex [[$block findInst [get_full_name [$pin instance]]] getLocation] 0]]
}
set clk_paths [clock_paths clk $htree_spine_tap_net $reach]
set axi_paths [clock_paths axi_clk $htree_follower_tap_net $reach]
puts "cells behind the taps: [format %.2f [mean_length $clk_paths]] to the clk registers at the left end, [format %.2f [mean_length $axi_paths]] to the axi_clk registers"
set masters {}
foreach path $clk_paths {
  foreach inst $path {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match *delay* [$inst getName]]} {
      dict incr masters $master
    }
  }
}
set level_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
proc axi_leads {} {
  lmap corner {slow fast} {
    set sinks [dict get [::clock_arrival::sinks clk] $corner]
    expr {[left_end_mean $sinks $corner] - [lindex [spread [dict values [dict get [::clock_arrival::sinks axi_clk] $corner]]] 0]}
  }
}
set step 0
for {set round 0} {$round < 24} {incr round} {
  lassign [axi_leads] slow_lead fast_lead
  puts "axi_clk registers lead the clk registers at the left end by [format %.1f $slow_lead] ps at SS and [format %.1f $fast_lead] ps at FF, $round buffers of $level_cell added"
  if {$slow_lead <= $step / 2} {
    break
  }
  unset_dont_touch [get_cells $htree_follower_tap_net]
  insert_buffer -buffer_cell $level_cell -net $htree_follower_tap_net -location $follower_xy \
    -buffer_name axi_clk_level -net_name axi_clk_level
  set_dont_touch [get_cells $htree_follower_tap_net]
  estimate_parasitics -placement
  set step [expr {$slow_lead - [lindex [axi_leads] 0]}]
}

# Legalize the trees' cells
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets follow the tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_stage clock_tree_built

# Repair slew, setup and then hold at both corners. The global routes read
# hold up to 11 ps worse at FF than these estimates, hence a margin. With
# crosstalk counted, a margin of 15 ps padded 665 ends that met hold, and
# 1,745 hold cells went in against 1,340 in all on release 1.2's layout, so
# the margin is 8 ps and the routed repair rounds take the rest. The
# repair pads no end that meets the margin: its own allowance grows with the
# skew between launch and capture, and a partition's timing view launches at
# the partition's clock pin, about 170 ps ahead of the registers behind it,
# so the allowance padded ends that flat timing passes with room.
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_placement.rpt

# Report both corners, and the clock with the partitions' own trees
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/cts_hold_$corner.rpt
}
with_output_to_variable flat {
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency -digits 1
    report_clock_skew -corner $corner -include_internal_latency -digits 1
  }
}
set out [open $build/reports/cts_clock_flat.rpt w]
puts $out $flat
close $out
report_stage cts

save_stage cts
