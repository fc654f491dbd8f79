# milo_prf scan shift mode

# Shift clocks
# Both clocks shift at 10 ns from the same edge, so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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
# Hold scan_en high, because this mode times the chains alone and the functional paths are timed in func.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set debug [at_mean_arrival axi_clk]

# Core ports
set core_in [get_ports {rst_n scan_en scan_in* rn_in_valid rn_in_slot_valid* rn_in_src1* rn_in_src2* rn_in_dst* rn_in_branch* rn_out_ready rt_* rs_* rd*_en rd*_addr* wb*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {scan_out* rn_in_ready rn_out_valid rn_out_slot_valid* rn_out_psrc1* rn_out_psrc2* rn_out_pdst* rn_out_old_pdst* rn_out_ckpt* rd*_data*}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Debug port
set axi_in [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$debug -max 4000 $axi_in
set_input_delay {*}$debug -min 0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$debug -max 4000 $axi_out
set_output_delay {*}$debug -min 0 $axi_out
