# Router's crosstalk-aware timing in the layout stages
#
# Every repair after placement, clock tree and route times with crosstalk
# counted as the crosstalk measurement counts it (make crosstalk): the
# router's aim at its coupling factor of 2, with the aim's other terms at the
# plain tables. The measurement's own procedure sets it, so that the two
# cannot part. The aim also turns on the router's noise cures, which
# sharpen nets that neighbours throw, and cut very long nets. The stage
# reports give the worst slack with and without crosstalk.

source [file join [file dirname [info script]] crosstalk.tcl]

# The aim's layout parts stay off, so that placement, trees and routes are
# made as without it and only timing, repairs and noise cures change
# The partition's repairs price speed higher than by default: with
# crosstalk counted its last ends stopped short of the margin where further
# steps were judged to cost more area than they gained. The top keeps the
# default, since at a higher price its repairs may change the clock tree,
# whose balance the tree stage sets.
proc router_aim_on {} {
  unset -nocomplain ::router_aim_ended
  crosstalk_on
  set_signoff_parts -layout 0 -timecheck_fences 0
  if {$::env(LEVEL) eq "prf_part"} {
    set_opt_config -area_per_period 10
  }
}

# The final database is read by views and checks that time plainly, as
# sign-off does, so the aim ends before it is saved
proc router_aim_off {} {
  set_signoff_aim -off
  set ::router_aim_ended 1
}

# Worst slack at each corner and side, with crosstalk and without it, in
# ps. A stage that reads one corner reports it as slow.
proc crosstalk_slacks {} {
  set corners [expr {[sta::find_scene fast] in {NULL ""} ? {slow} : {slow fast}}]
  set found {}
  foreach terms {1 0} {
    set_signoff_parts -crosstalk_terms $terms
    foreach corner $corners {
      foreach side {max min} {
        if {[llength $corners] == 1} {
          set slack [sta::worst_slack -$side]
        } else {
          set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
        }
        dict set found $terms $corner $side $slack
      }
    }
  }
  set_signoff_parts -crosstalk_terms 1
  return $found
}

proc report_crosstalk_slacks {stage} {
  if {[info exists ::router_aim_ended]} {
    return
  }
  set found [crosstalk_slacks]
  foreach corner [dict keys [dict get $found 1]] {
    foreach side {max min} {
      puts [format "crosstalk %s %s %s: %.1f ps with, %.1f ps without" $stage $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [dict get $found 1 $corner $side] [dict get $found 0 $corner $side]]
    }
  }
}

# Clock trees are built and balanced on plain timing, as flat timing and
# sign-off judge them. With crosstalk counted the tree builder aimed the
# partition's leaves at sharper edges and built a tree 76 ps faster at SS
# than the top's spine could follow.
proc router_plain_timing {} {
  set_signoff_parts -crosstalk_terms 0
}
