include = "signoff/eq_tile.limits.toml"
design = "designs/eq_tile.json"
patience = 4

[files]
synth = "build/eq_tile/1_synth.v"
odb = "build/eq_tile/6_final.odb"
gds = "build/eq_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# Port budgets of the tile, derived in the specification (Port budgets of the tile)
[[timing.port]]
name = "link_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0
