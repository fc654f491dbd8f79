# Top detailed route and repair, one step a session: detail or an ECO round

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
source $::env(FLOW_DIR)/route_common.tcl
set step $::env(ROUTE_STEP)

# Report the slew, capacitance and fanout limits at every routed stage
set limits 1

if {$step == "detail"} {
  read_top groute 1
  add_to_summary droute router_violations [route_detail $limits]
} else {
  # Take one round of repair from a routed stage and its parasitics. A second
  # round repairs what the rerouted nets of the first break.
  set from $::env(ECO_FROM)
  set to $::env(ECO_TO)
  read_top $from 1
  set before [start_eco $from]

  # Read the constraints again on the extracted wires. The port budgets count
  # from the register nearest the mean clock arrival, which read_top picked
  # before the parasitics were read: on the first balanced layout that
  # register stood 5 ps off the extracted mean, and a scan input that the
  # repair took for 6.9 ps over its hold margin had 2.9 ps in flat timing.
  read_constraints
  set_propagated_clock [all_clocks]

  # Buffer the inputs that still meet logic at their pins, since sign-off
  # wants a buffer at every port that switches. With crosstalk counted the
  # repairs left rn_out_ready on a gate and a register's D.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set logic [lmap iterm [$net getITerms] {
      expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {[llength $logic]} {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${to}_port_buffer_$index -net_name ${to}_port_buffer_$index
      incr index
    }
  }
  puts "buffered $index input ports"

  # Repair slew, setup and hold on the extracted wires, then route what
  # changed. The repair leaves the loads of a port under case analysis alone,
  # so scan_en is freed for its slew repair.
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
  # Free the hold cells for hold repair alone. Freed for the slew repair as
  # well, they served it as slow buffers on long write-back wires.
  unset_dont_use $hold_cells
  # Hold to a margin of 15 ps: the flat target of 5 ps, and 10 ps that flat
  # timing on sign-off's extraction read lower than these rounds at the W1
  # input registers, on the first layout with crosstalk counted (+0.91 ps
  # without crosstalk against +11.4 here). No padding at ends that meet it
  # (see the clock-tree stage).
  repair_timing -hold -hold_margin 15 -hold_missed_only
  detailed_placement
  end_eco $to $before $limits
}
