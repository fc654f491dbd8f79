# milo_prf release 1.3 signoff, the identification word added by a metal-only ECO
include = "signoff/milo_prf.limits.toml"
design = "eco/milo_prf.json"

# axi_clk is divided from clk outside the block, so the two are of one fixed phase
related_clocks = [["clk", "axi_clk"]]

# Release 1.2's top, and the ECO layouts of both levels made from release 1.2's
[vars]
release = "build/milo_prf"
partition = "build/prf_part_r13"
eco = "build/milo_prf_r13"

# The ECO netlist is proved against the patched RTL's synthesis
[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Metal-only change on the released layout. The router may move any signal
# wire on M1 to M7 (V1 vias at the pins included), so only the layers above
# its range are held.
[frozen]
start = "$release/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/milo_prf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milo_prf.shift.sdc"]

# Register file banks, inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Checkpoint banks
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Hardened partition, after its own metal-only ECO
[[macro]]
name = "prf_part"
lef = "$partition/prf_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/prf_part_slow.lib", typical = "$partition/prf_part_typical.lib", fast = "$partition/prf_part_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Unread debug inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr", "s_axi_wdata", "s_axi_wstrb"]
reason = "every AXI write is accepted and answered SLVERR, so its address, data and strobes are never read"
