# prf_part functional mode

# Partition budgets
# Each budget is the top-level budget plus what the top adds between its port or register and the partition
# pin, at SS with the kit's wire figures (0.17 fF and 32 ohm per um).
# Read requests enter at 500 ps at the top, then pass a BUFx4 port buffer (about 20 ps), up to 40 um of wire
# (under 10 ps) and 15 ps of tap mismatch, which gives 560 ps.
# Read data leaves with 555 ps outside the top, and the same buffer, wire and tap mismatch give 610 ps.
# Write-back is launched by W1 at the right end of the spine. Its clock to output (about 60 ps), about 230 um
# of buffered wire to the far partition (about 200 ps with five repeaters), 5% derate and 45 ps of tree
# mismatch come to about 320 ps. The budget of 650 ps leaves the top room for detours and for routing the
# 1,728 write-back nets, and leaves 426 ps from the pin to W2 at the foot of each channel.
# rst_n comes from the top's register at the depth of W1 on the same route, so it takes 650 ps too.
# Scan ports run straight to the top's left edge, up to about 150 um away. They take 555 ps plus the port
# buffer and about 100 ps of buffered wire, which gives 700 ps in and out.
# Outputs drive up to 40 um of wire and a top-level buffer, about 8 fF.
# Each min budget is the earliest arrival at the pin in flat timing of the routed release 1.0 top (both levels
# extracted, early derates on, counted from each partition's own mean register arrival), the least over FF and SS
# (record "Partition min budgets"). A partition's own session takes 5% off its reference register's latency as
# early derate, about 7 ps at FF and 13 ps at SS, which the flat arrival does not carry, so that is added. Then
# 10 ps is taken off for the spine's registers moving earlier at FF when its tree is balanced there, 3.5 ps of
# tap mismatch (release 1.0 at FF) and a 5 ps margin, and the figure is rounded down to 5 ps. Flat timing over
# both levels proves the budgets.
#   Write-back:     earliest 56.9 ps (FF, wb5_data[59] of u_part1), so 45 ps. W2 stands late in the tree, and
#                   with the derates its clock comes about 34 ps after the reference at FF and 42 ps at SS, so
#                   each ps under that puts a hold cell at each of its data inputs.
#   Reset:          earliest 76.2 ps (FF), so 60 ps.
#   Read requests:  earliest -12.2 ps (SS, rd1_addr[0] of u_part2), so -30 ps. They come from the top's ports, whose
#                   budgets count from the mean over all registers, which stands ahead of the partitions'.
#   Read data:      the top's hold checks let it change 17.6 ps after the mean (SS), so -35 ps.
#   Scan in, out:   earliest 3.4 ps in, 3.1 ps out (FF), so -15 ps each.
#   scan_en is held by case analysis in both modes and has no arrival to derive from, so it keeps 0.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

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
# Hold scan_en low, because the scan paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Write-back ports
set write_back [get_ports wb*]
set_input_delay {*}$core -max 650 $write_back
set_input_delay {*}$core -min 45 $write_back

# Read ports
set read_request [get_ports {rd*_en rd*_addr*}]
set_input_delay {*}$core -max 560 $read_request
set_input_delay {*}$core -min -30 $read_request
set read_data [get_ports rd*_data*]
set_output_delay {*}$core -max 610 $read_data
set_output_delay {*}$core -min -35 $read_data

# Reset
set_input_delay {*}$core -max 650 [get_ports rst_n]
set_input_delay {*}$core -min 60 [get_ports rst_n]

# Scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 700 $scan_in
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -min -15 [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_output_delay {*}$core -max 700 $scan_out
set_output_delay {*}$core -min -15 $scan_out
