# prf_part signoff
include = "signoff/prf_part.limits.toml"
design = "designs/prf_part.json"

[files]
synth = "build/prf_part/synth.v"
def = "build/prf_part/final.def"
gds = "build/prf_part/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_part.shift.sdc"]

# Register file banks
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Checkpoint banks, which only the top's bench holds
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Port budgets, derived in constraints/prf_part.func.sdc
[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.045, 0.650]

[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.060, 0.650]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "wb*"
modes = ["shift"]
input_ns = [0.045, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.060, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
