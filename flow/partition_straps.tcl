# Top straps over a partition

# Lay out the top's M6 straps over a partition of the given height in um.
# The first net's strap is centred on the middle row, and the other nets'
# straps follow on both sides of it at a fixed step. Only whole groups are
# laid, each at least edge_clearance inside the partition. Returns the group
# count, the lowest group's centre and one row a strap of the lowest group,
# each a net and its centre from the partition's lower edge. The centres are
# rounded as the grid is given them.
proc partition_strap_rows {settings height} {
  dict with settings {
    set step [expr {$width + $spacing}]
    set reach [expr {([llength $nets] - 1) * $step + $width / 2 + $edge_clearance}]
    set groups_each_side [expr {int(floor(($height / 2 - $reach) / $pitch))}]
    set first_centre [expr {$height / 2 - $groups_each_side * $pitch}]
    set rows {}
    for {set rank 0} {$rank < [llength $nets]} {incr rank} {
      foreach side [expr {$rank == 0 ? {1} : {-1 1}}] {
        lappend rows [list [lindex $nets $rank] [format %.3f [expr {$first_centre + $side * $rank * $step}]]]
      }
    }
  }
  return [dict create groups [expr {2 * $groups_each_side + 1}] first_centre [format %.3f $first_centre] rows $rows]
}

# Return every strap of the rows as its net and lower and upper edge, in
# database units from the partition's lower edge
proc partition_strap_spans {settings height dbu} {
  set plan [partition_strap_rows $settings $height]
  set half [expr {round([dict get $settings width] * $dbu / 2)}]
  set pitch [expr {round([dict get $settings pitch] * $dbu)}]
  set spans {}
  foreach row [dict get $plan rows] {
    lassign $row net centre
    for {set group 0} {$group < [dict get $plan groups]} {incr group} {
      set middle [expr {round($centre * $dbu) + $group * $pitch}]
      lappend spans [list $net [expr {$middle - $half}] [expr {$middle + $half}]]
    }
  }
  return $spans
}

# Return a pin for each crossing of a supply strap with a span of its own net
# that lies wholly within the strap's length: the strap's x extent times the
# span. Straps and pins are {net layer x0 y0 x1 y1}.
proc strap_crossing_pins {straps spans} {
  set pins {}
  foreach strap $straps {
    lassign $strap net layer x0 y0 x1 y1
    foreach span $spans {
      lassign $span span_net low high
      if {$span_net == $net && $low >= $y0 && $high <= $y1} {
        lappend pins [list $net $layer $x0 $low $x1 $high]
      }
    }
  }
  return $pins
}

# Check that every pin lies within a strap of its net and under a span of its
# net, that every strap has a pin, and that the spans are symmetric about the
# middle of the partition from bottom to top, so that a partition placed MX
# meets the same straps. Stops with an error after listing the first ten
# faults, else returns the counts.
proc check_strap_pins {pins straps spans bottom top} {
  set faults {}
  if {[llength $straps] == 0 || [llength $spans] == 0} {
    lappend faults "[llength $straps] supply straps and [llength $spans] top straps, none may be missing"
  }
  set pin_count [dict create]
  foreach strap $straps {
    dict set pin_count $strap 0
  }
  foreach pin $pins {
    lassign $pin net layer x0 y0 x1 y1
    set owner {}
    foreach strap $straps {
      lassign $strap strap_net strap_layer sx0 sy0 sx1 sy1
      if {$strap_net == $net && $strap_layer == $layer && $x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
        set owner $strap
        break
      }
    }
    if {$owner == {}} {
      lappend faults "$net pin ($x0 $y0 $x1 $y1) lies within no $net strap"
    } else {
      dict incr pin_count $owner
    }
    set covered 0
    foreach span $spans {
      lassign $span span_net low high
      if {$span_net == $net && $low <= $y0 && $high >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend faults "$net pin ($x0 $y0 $x1 $y1) lies under no $net strap of the top"
    }
  }
  dict for {strap count} $pin_count {
    if {$count == 0} {
      lassign $strap net layer x0 y0 x1 y1
      lappend faults "$net strap ($x0 $y0 $x1 $y1) has no pin"
    }
  }
  foreach span $spans {
    lassign $span net low high
    set mirror [list $net [expr {$bottom + $top - $high}] [expr {$bottom + $top - $low}]]
    if {[lsearch -exact $spans $mirror] < 0} {
      lappend faults "$net top strap ($low $high) has no mirror ([lrange $mirror 1 2]) about the middle"
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts "pin model: $fault"
    }
    error "pin model: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
  }
  return [dict create pins [llength $pins] straps [llength $straps] spans [llength $spans]]
}
