include = "signoff/rtt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtt/1_synth.v"
odb = "build/rtt/6_final.odb"
gds = "build/rtt/6_final.gds"

# Queue banks and descriptor memories
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rtt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtt_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
