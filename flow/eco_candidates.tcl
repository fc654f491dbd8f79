# Cells that spare groups can stand in for

source $::env(FLOW_DIR)/$::env(CORNERS_SCRIPT)
$::env(READ_STAGE) final 1
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(REACH) * $dbu}]
set prefix $::env(SPARE_PREFIX)

# Each spare role and the masters of the same function
set families {
  ff SDFHx* nand2 NAND2x* nor2 NOR2x* aoi22 AOI22x* oai22 OAI22x* xor2 XOR2x*
  ao22 AO22x* inv INVx* buf BUFx*
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the spares and the nets of the clock trees
set spares {}
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}_g(\\d+)_(\\w+)$" [$inst getName] -> group role] && $role ni {tiehi tielo}} {
    lappend spares [list $group $role [string map {ff0 ff ff1 ff inv0 inv inv1 inv} $role] $inst]
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
if {![llength $spares]} {
  error "no cell named ${prefix}_gNN_ROLE in the layout"
}
puts "candidates: [llength $spares] spare cells"

# The clock gate or port at the root of a register's clock, with the count
# of inversions on the way, since a spare flop on another branch of the tree
# is no stand-in for a gated register
proc clock_root {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list undriven 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set iterm [$inst findITerm A]
  }
}

# Worst slack through a pin over both corners, in ps
proc pin_slack {name side} {
  set value [get_property [get_pins $name] slack_$side]
  if {$value eq "INF" || $value eq ""} {
    return inf
  }
  return [format %.1f $value]
}

# List every logic cell of a spare's function within reach of it, with its
# worst setup and hold slack through the cell
set out [open $::env(OUT) w]
puts $out "group role spare cell master loads distance_um setup_ps hold_ps same_leaf"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ${prefix}_g* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set role ""
  dict for {family pattern} $families {
    if {[string match $pattern $master]} {
      set role $family
    }
  }
  if {$role eq ""} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  set output [expr {$role eq "ff" ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] eq "NULL"} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm $output] getNet] getITerms]] - 1}]
  set pin_names [list $name/$output]
  if {$role eq "ff"} {
    lappend pin_names $name/D
  }
  set setup inf
  set hold inf
  foreach pin $pin_names {
    set setup [tcl::mathfunc::min $setup [pin_slack $pin max]]
    set hold [tcl::mathfunc::min $hold [pin_slack $pin min]]
  }
  lassign [centre $inst] x y
  foreach spare $spares {
    lassign $spare group spare_role spare_family spare_inst
    if {$spare_family ne $role} {
      continue
    }
    if {$role eq "ff" && [clock_root [$inst findITerm CLK]] ne [clock_root [$spare_inst findITerm CLK]]} {
      continue
    }
    set same_leaf -
    if {$role eq "ff"} {
      set same_leaf [expr {[[$inst findITerm CLK] getNet] eq [[$spare_inst findITerm CLK] getNet]}]
    }
    lassign [centre $spare_inst] spare_x spare_y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance <= $reach} {
      puts $out "$group $spare_role [$spare_inst getName] $name $master $loads [format %.2f [expr {double($distance) / $dbu}]] $setup $hold $same_leaf"
      incr count
    }
  }
}
close $out
puts "candidates: $count pairs within $::env(REACH) um in $::env(OUT)"
