# Small partition case

# Derate the flop as the partition derates a macro with only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
