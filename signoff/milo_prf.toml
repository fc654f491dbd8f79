# milo_prf signoff
include = "signoff/milo_prf.limits.toml"
design = "design.json"

# axi_clk is divided from clk outside the block, so the two are of one fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/milo_prf/synth.v"
def = "build/milo_prf/final.def"
gds = "build/milo_prf/final.gds"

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

# Hardened partition
[[macro]]
name = "prf_part"
lef = "build/prf_part/prf_part.lef"
gds = "build/prf_part/final.gds"
lib = { slow = "build/prf_part/prf_part_slow.lib", typical = "build/prf_part/prf_part_typical.lib", fast = "build/prf_part/prf_part_fast.lib" }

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
