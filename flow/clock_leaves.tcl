# Clock tree leaves and spare flops

# Find the tree nets ahead of the clock gates that carry the clock upright.
# The tree pairs inverters as well as buffers.
proc ungated_nets {net inverted} {
  set found [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master -> kind]} {
      lappend found {*}[ungated_nets [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind == "INV")}]]
    }
  }
  return $found
}

# Take the spare flops off a clock net, and give their clock pins
proc take_spare_flops {net_name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_g*_ff* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

# Join each spare flop to the upright leaf net below a root whose registers
# lie nearest on average, so that it arrives with them and the tree keeps
# the shape that its builder gave it without the spares
proc join_spare_flops {pins root_name} {
  set leaves {}
  foreach net [ungated_nets [[ord::get_db_block] findNet $root_name] 0] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
  if {![llength $leaves]} {
    error "no leaf net with registers below $root_name"
  }
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
      if {$best == "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    $iterm connect [lindex $best 0]
  }
  puts "joined [llength $pins] spare flops to the nearest of [llength $leaves] leaf nets below $root_name"
}

# Build a clock tree with the spares released. Fixed spares made the tree
# builder's register tree two levels deeper and 80 ps later in the
# partition, so they are placed, not fixed, while it runs, and fixed again
# before anything can move them.
proc build_clock_tree {args} {
  set spares [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_g* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $spares {
    $inst setPlacementStatus PLACED
  }
  clock_tree_synthesis {*}$args
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
}
