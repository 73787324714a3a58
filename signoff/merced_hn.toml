# Merced-HN home node, flat, one level
include = "signoff/merced_hn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/merced_hn/synth.v"
odb = "build/merced_hn/final.odb"
gds = "build/merced_hn/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement; the RTL ties scan_out low"

# Fixed AXI4 burst fields
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is one whole line of four 16-byte INCR beats"
