# milo_prf functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Debug clock
# axi_clk is divided from clk outside the block and its rising edges meet every second clk edge, so both
# clocks start at 0 and paths between them are timed as synchronous.
create_clock -name axi_clk -period 2222 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Checkpoint banks
# The fakeram7_64x256 view is typical only, so its delays take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Scan enable
# Hold scan_en low, because the scan paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set debug [at_mean_arrival axi_clk]

# Rename in
set rename_in [get_ports {rn_in_valid rn_in_slot_valid* rn_in_src1* rn_in_src2* rn_in_dst* rn_in_branch* rn_out_ready}]
set_input_delay {*}$core -max 445 $rename_in
set_input_delay {*}$core -min 0 $rename_in

# Rename out
set rename_out [get_ports {rn_in_ready rn_out_valid rn_out_slot_valid* rn_out_psrc1* rn_out_psrc2* rn_out_pdst* rn_out_old_pdst* rn_out_ckpt*}]
set_output_delay {*}$core -max 500 $rename_out
set_output_delay {*}$core -min 0 $rename_out

# Retire and restore
set retire [get_ports {rt_* rs_*}]
set_input_delay {*}$core -max 555 $retire
set_input_delay {*}$core -min 0 $retire

# Read ports
set read_request [get_ports {rd*_en rd*_addr*}]
set_input_delay {*}$core -max 500 $read_request
set_input_delay {*}$core -min 0 $read_request
set read_data [get_ports rd*_data*]
set_output_delay {*}$core -max 555 $read_data
set_output_delay {*}$core -min 0 $read_data

# Write-back ports
set write_back [get_ports wb*]
set_input_delay {*}$core -max 610 $write_back
set_input_delay {*}$core -min 0 $write_back

# Debug port
set axi_in [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$debug -max 890 $axi_in
set_input_delay {*}$debug -min 0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$debug -max 890 $axi_out
set_output_delay {*}$debug -min 0 $axi_out

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 555 $control_in
set_input_delay {*}$core -min 0 $control_in
set control_out [get_ports scan_out*]
set_output_delay {*}$core -max 555 $control_out
set_output_delay {*}$core -min 0 $control_out
