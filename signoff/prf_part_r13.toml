# prf_part release 1.3 signoff, the metal-only ECO of release 1.2
include = "signoff/prf_part.limits.toml"
design = "designs/prf_part.json"

# Release 1.2's layout and the ECO layout made from it
[vars]
release = "build/prf_part"
eco = "build/prf_part_r13"

# The change moves wires alone, so the netlist is proved against release
# 1.2's synthesis
[files]
synth = "$release/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Metal-only change on the released layout. The router may move any signal
# wire on M1 to M5 (V1 vias at the pins included), so only the layers above
# its range are held.
[frozen]
start = "$release/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
