# prf_part scan shift mode

# Partition budgets
# Every top-level port has 4.0 ns of its 10 ns outside the block in shift. The top adds its port buffer and
# up to about 150 um of buffered wire to the partition pin, so the partition takes 4.5 ns in and out.
# The min budgets are those of the functional mode, since the top's earliest arrivals at the partition pins are
# the same in both modes (record "Partition min budgets").

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register file banks
# The fakeregfile_128x64 view is typical only, so its delays take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Hold scan_en high, because this mode times the chains alone and the functional paths are timed in func.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4500 $inputs
set_input_delay {*}$core -min 45 [get_ports wb*]
set_input_delay {*}$core -min 60 [get_ports rst_n]
set_input_delay {*}$core -min -30 [get_ports {rd*_en rd*_addr*}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -min -15 [get_ports scan_in*]
set outputs [all_outputs]
set_output_delay {*}$core -max 4500 $outputs
set_output_delay {*}$core -min -35 [get_ports rd*_data*]
set_output_delay {*}$core -min -15 [get_ports scan_out*]
