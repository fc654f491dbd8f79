# Top fill, final checks and hand-off files

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/finish_common.tcl
read_top route 1

# Time on the routed stage's extraction, with the port budgets' reference
# register picked on it (see the route step)
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Mend the last round's markers, then fill and check the layout
clear_markers
set fill_cells [fill_rows]
lassign [check_final] violations antennas

# Drop the fences, which only guide placement. OpenROAD's check_placement,
# which signoff runs on the DEF, stops with a range error on any region of
# this die.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Rename the nets that share their name with a cell. The H-tree names each
# tap buffer after the net it drives, which the database allows and Verilog
# does not, and a netlist written from the DEF then fails to read.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    if {[$block findNet ${name}_net] != "NULL"} {
      error "net $name shares its name with a cell, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared their name with a cell"

# Write the layout and report on it
write_final $fill_cells $violations $antennas
