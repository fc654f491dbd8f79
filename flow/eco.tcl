# Metal-only ECO on a released layout

# The session has no timing, so the router cures antennas with metal alone
# and adds no cell
set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/route_common.tcl
set release $::env(RELEASE)
source $release/floorplan_plan.tcl
set spare_prefix $::env(SPARE_PREFIX)
set started [clock seconds]

read_db $release/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find a cell or net by its name in the DEF, or with its brackets unescaped
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {\[ \\[ \] \\]} $name]]
  }
  return $object
}

# Give the pin named INST/PIN in a change, or stop at the change's line
proc find_pin {name where} {
  set cut [string last / $name]
  if {$cut < 1} {
    error "$where: '$name' is no INSTANCE/PIN"
  }
  set inst [find_object Inst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "$where: no cell [string range $name 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$where: [[$inst getMaster] getName] has no pin [string range $name [expr {$cut + 1}] end]"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$where: $name is a supply pin"
  }
  return $iterm
}

proc is_spare {inst} {
  string match ${::spare_prefix}_g* [$inst getName]
}

proc pin_label {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Check and queue the connection of a pin to a net. A spare pin must still
# be free (an input on its group's tie net, an output open), and a pin of
# any other cell must be an input.
proc add_connect {where iterm net} {
  if {[$net getSigType] in {POWER GROUND}} {
    error "$where: [$net getName] is a supply net"
  }
  set old [$iterm getNet]
  set label [pin_label $iterm]
  if {[is_spare [$iterm getInst]]} {
    if {[$iterm getSigType] eq "CLOCK"} {
      error "$where: a spare's clock pin stays on the clock tree"
    }
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "$where: $label already drives [$old getName]"
      }
    } elseif {$old eq "NULL" || ![regexp "^${::spare_prefix}_g\\d+_(hi|lo)$" [$old getName]]} {
      error "$where: $label is not on a tie net, so the spare is in use"
    }
  } elseif {![$iterm isInputSignal]} {
    error "$where: only inputs of cells other than spares may move to another net"
  }
  queue_edit $where connect $iterm $net
}

# Check and queue the cut of an output. An input is never cut, since it would float.
proc add_disconnect {where iterm} {
  if {![$iterm isOutputSignal]} {
    error "$where: only an output may be cut, since an open input floats"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "$where: [pin_label $iterm] is open already"
  }
  queue_edit $where disconnect $iterm NULL
}

proc queue_edit {where kind iterm net} {
  set label [pin_label $iterm]
  if {[dict exists $::changed_pins $label]} {
    error "$where: $label is changed on [dict get $::changed_pins $label] already"
  }
  dict set ::changed_pins $label $where
  lappend ::edits [list $where $kind $iterm $net]
}

# The cell kind of a master without its drive strength and flavour, such as
# NAND2 for NAND2x1p5_ASAP7_75t_L
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9])} $master -> kind]} {
    error "no drive strength in the name of $master"
  }
  return $kind
}

# Queue the move of a cell's function onto a spare of the same kind: the
# spare's inputs take the cell's input nets, and its outputs take over the
# cell's output nets, which the cell no longer drives. Clock pins stay as
# they are.
proc add_move {where original spare} {
  if {[is_spare $original] || ![is_spare $spare]} {
    error "$where: 'move' takes a cell that is no spare, then a spare"
  }
  if {[cell_kind $original] ne [cell_kind $spare]} {
    error "$where: [[$original getMaster] getName] and [[$spare getMaster] getName] are cells of different kinds"
  }
  set pins {}
  foreach iterm [$original getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  set spare_pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend spare_pins [[$iterm getMTerm] getName]
    }
  }
  if {[lsort $pins] ne [lsort $spare_pins]} {
    error "$where: [[$original getMaster] getName] and [[$spare getMaster] getName] have different pins"
  }
  foreach name $pins {
    set from [$original findITerm $name]
    set to [$spare findITerm $name]
    set net [$from getNet]
    if {[$to getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || [$to getNet] eq "NULL"} {
        error "$where: [pin_label $from] or [pin_label $to] has no clock"
      }
      continue
    }
    if {$net eq "NULL"} {
      error "$where: [pin_label $from] is open"
    }
    if {[$from isOutputSignal]} {
      add_disconnect $where $from
    }
    add_connect $where $to $net
  }
}

# Check and queue a net whose wires are taken up and routed again with its
# pins as they are
proc add_reroute {where name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    error "$where: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "$where: $name is a supply net"
  }
  if {[$net getWire] eq "NULL"} {
    error "$where: $name has no wire to take up"
  }
  if {[dict exists $::reroutes [$net getName]]} {
    error "$where: $name is routed again on [lindex [dict get $::reroutes [$net getName]] 0] already"
  }
  dict set ::reroutes [$net getName] [list $where $net]
}

# Copy a net's wire into special wiring of the same shapes, which the router
# keeps as it is, and mark the net special. The wire itself is detached, or
# the router would load it as well and move it, and is given back to the
# net by release_net.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set bounds {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set bounds [extend_bounds $bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return [list $wire $bounds]
}

proc extend_bounds {bounds box} {
  if {![llength $bounds]} {
    return $box
  }
  lassign $bounds x1 y1 x2 y2
  lassign $box u1 v1 u2 v2
  return [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
}

proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

proc shape_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL" && [$sbox getBlockVia] ne "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return [[$sbox getTechLayer] getName]
  }
  set bottom [$via getBottomLayer]
  return [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
}

# Give the held nets with special wiring on a marker's layer within MARGIN
# um of the marker, from the router's report
proc held_nets_at_markers {report held margin} {
  set scale [[$::block getTech] getDbUnitsPerMicron]
  set in [open $report]
  set text [read $in]
  close $in
  set markers {}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
      expr {round($value * $scale)}
    }]
    lappend markers [list $box $layer]
  }
  if {![llength $markers]} {
    error "eco: no marker read from $report"
  }
  set nets {}
  dict for {name hold} $held {
    lassign $hold net wire bounds
    set near 0
    foreach marker $markers {
      lassign $marker box layer
      if {![overlaps $bounds $box]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $box] && $layer in [shape_layers $sbox]} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

proc release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Read the change
set edits {}
set changed_pins {}
set created {}
set reroutes {}
set in [open $::env(CHANGE)]
set number 0
while {[gets $in line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set where "$::env(CHANGE):$number"
  set words [regexp -all -inline {\S+} $line]
  lassign $words kind first second
  if {$kind eq "connect" && [llength $words] == 3} {
    set net [find_object Net $second]
    if {$net eq "NULL"} {
      error "$where: no net $second"
    }
    add_connect $where [find_pin $first $where] $net
  } elseif {$kind eq "disconnect" && [llength $words] == 2} {
    add_disconnect $where [find_pin $first $where]
  } elseif {$kind eq "move" && [llength $words] == 3} {
    set cells {}
    foreach name [list $first $second] {
      set inst [find_object Inst $name]
      if {$inst eq "NULL"} {
        error "$where: no cell $name"
      }
      lappend cells $inst
    }
    add_move $where {*}$cells
  } elseif {$kind eq "net" && [llength $words] == 2} {
    if {[find_object Net $first] ne "NULL"} {
      error "$where: net $first exists already"
    }
    set net [odb::dbNet_create $block $first]
    $net setSigType SIGNAL
    lappend created $net
  } elseif {$kind eq "reroute" && [llength $words] == 2} {
    add_reroute $where $first
  } else {
    error "$where: expected 'connect INSTANCE/PIN NET', 'disconnect INSTANCE/PIN', 'move CELL SPARE', 'net NAME' or 'reroute NET', got '$line'"
  }
}
close $in
if {![llength $edits] && ![llength $created] && ![dict size $reroutes]} {
  error "$::env(CHANGE) holds no change"
}

# Begin the incremental route, so that it follows the edits
global_route -start_incremental

# Make the edits, with dont_touch lifted from a cell or net for its edit alone
set touched {}
foreach edit $edits {
  lassign $edit where kind iterm net
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  if {$kind eq "connect"} {
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "eco: $where: $pin_name from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
  } else {
    puts "eco: $where: $pin_name cut from [$old getName]"
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Check that every changed net has one driver, and a driver wherever it has
# loads. A new net must have loads too.
foreach net $created {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    error "eco: net $name ends with $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    error "eco: net $name ends with $loads loads and no driver"
  }
  if {$loads == 0 && $net in $created} {
    error "eco: new net $name ends with no loads"
  }
}

# Route again every net whose pins changed, from its global route on
proc take_up_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [take_up_wires [dict values $touched]]
puts "eco: [llength $edits] edits on [dict size $touched] nets, $destroyed of them with wires to route again"

# Take up the wires of each net that the change routes again. Its new global
# route is made without timing, so it can take other layers and ways than
# the released one.
dict for {name reroute} $reroutes {
  lassign $reroute where net
  take_up_wires [list $net]
  puts "eco: $where: $name taken up to route again"
}
global_route -end_incremental

# Hold every net that the change leaves alone, where HOLD_WIRES is 1. The
# router would otherwise move neighbours to make way, up to the clock nets.
set hold_wires [expr {[info exists ::env(HOLD_WIRES)] && $::env(HOLD_WIRES) eq "1"}]
set held {}
if {$hold_wires} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched $name] && ![dict exists $reroutes $name]} {
      dict set held $name [list $net {*}[hold_net $net]]
    }
  }
  puts "eco: [dict size $held] nets held as special wiring"
}

# Route in detail. Where the router finds no access to a pin of a net that
# the change left alone (DRT-1231), that net's wires are taken up as well and
# the route is run again. With held wires, the held nets beside the markers
# that a route leaves are taken up in the same way, since they are the
# neighbours that the router could not move.
set rounds 0
while 1 {
  if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    set blocked [lsort -unique [regexp -all -inline {DRT-1231[^\n]*} $message]]
    incr rounds
    if {![llength $blocked] || $rounds > 2} {
      error $message
    }
    set nets {}
    foreach text $blocked {
      foreach word [regexp -all -inline {\S+} $text] {
        set net [$block findNet [string trim $word {,.'"}]]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {![llength $nets]} {
      error "eco: no net named in '$blocked'"
    }
    puts "eco: no pin access on [llength $nets] nets the change left alone, routing them again: [lmap net $nets {$net getName}]"
  } elseif {[dict size $held] && [count_markers $build/reports/eco_drc.rpt] && $rounds < 3} {
    # Take the held nets within 0.1 um, about three M2 tracks, of a marker
    incr rounds
    set nets [held_nets_at_markers $build/reports/eco_drc.rpt $held 0.1]
    if {![llength $nets]} {
      break
    }
    puts "eco: [count_markers $build/reports/eco_drc.rpt] violations beside [llength $nets] held nets, routing them again: [lmap net $nets {$net getName}]"
  } else {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    dict set touched [$net getName] $net
    if {[dict exists $held [$net getName]]} {
      release_net {*}[lrange [dict get $held [$net getName]] 0 1]
      dict unset held [$net getName]
    }
  }
  take_up_wires $nets
  global_route -end_incremental
}

# Give the held nets their own wires back, and check the whole layout again
set violations [count_markers $build/reports/eco_drc.rpt]
if {$hold_wires} {
  dict for {name hold} $held {
    release_net {*}[lrange $hold 0 1]
  }
  detailed_route -check_only -output_drc $build/reports/eco_drc_held.rpt -verbose 1
  incr violations [count_markers $build/reports/eco_drc_held.rpt]
}

# Check and write the layout, fill as released, since no cell moved
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/eco_grid_$net.rpt
}
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# List the nets that the ECO routed, for the comparison with the release
set out [open $build/reports/eco_nets.rpt w]
foreach name [lsort [dict keys [dict merge $touched $reroutes]]] {
  puts $out $name
}
close $out

set out [open $build/reports/eco_summary.rpt w]
puts $out "change $::env(CHANGE)"
puts $out "edits [llength $edits]"
puts $out "nets_created [llength $created]"
puts $out "reroutes [dict size $reroutes]"
puts $out "nets_changed [dict size $touched]"
puts $out "pin_access_rounds $rounds"
if {$hold_wires} {
  puts $out "nets_held [dict size $held]"
}
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "seconds [expr {[clock seconds] - $started}]"
close $out
puts "eco: router violations $violations, antenna violations $antennas, [expr {[clock seconds] - $started}] s"
if {$violations || $antennas} {
  error "the ECO layout has $violations router violations and $antennas antenna violations"
}
