# Global placement

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
read_stage scan_swap
# Place on plain timing. With crosstalk counted the placer spread the
# partition's nets to 16% more wire, and global routing then overflowed. The
# floorplan reads the constraints plainly too, since a database keeps the aim.
read_constraints 0
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing, with the ports fixed where the floorplan put them
global_placement -timing_driven -density $place_density
report_design_area

save_stage global_place
