# Clock trees and spare flops

# Find the tree nets ahead of the clock gates that carry the clock upright.
# The tree pairs inverters, the clock inverters among them, as well as
# buffers.
proc ungated_nets {net inverted} {
  set found [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      lappend found {*}[ungated_nets [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind != "BUF")}]]
    }
  }
  return $found
}

# The clock pins of the spare flops on a net
proc spare_flops {net_name} {
  lmap iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    expr {[$iterm isInputSignal] && [string match spare_g*_ff* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }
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
