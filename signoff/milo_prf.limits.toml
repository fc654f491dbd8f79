# milo_prf: top level of the rename unit and physical register file, from the milo-prf specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Rename group in and out
[[timing.port]]
name = "rn_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# Retire
[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# Restore
[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# Read ports
[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]

# Write-back ports
[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.610]

# Debug port, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Reset and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads outside the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_renames_per_cycle"
min = 4.0

[[goal]]
figure = "bench_reads_per_cycle"
min = 8.0

[[goal]]
figure = "bench_writes_per_cycle"
min = 6.0
