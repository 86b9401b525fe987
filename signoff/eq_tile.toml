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

# Port budgets of the tile, derived in the specification, section "Port budgets of the tile".
# In func the scan ports carry no data and are left to the shift mode, as at the top.
[[timing.port]]
name = "link_out*"
modes = ["func"]
output_ns = [-0.040, 0.200]

[[timing.port]]
name = "map_out*"
modes = ["func"]
output_ns = [-0.020, 0.720]

[[timing.port]]
name = "cand_out*"
modes = ["func"]
output_ns = [-0.020, 0.720]

[[timing.port]]
name = "grad_out*"
modes = ["func"]
output_ns = [-0.020, 0.720]

[[timing.port]]
name = "pick_*"
modes = ["func"]
input_ns = [0.040, 0.720]
output_ns = [-0.020, 0.720]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.040, 0.720]

[[timing.port]]
name = "link_in*"
modes = ["func"]
input_ns = [0.040, 0.720]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.040, 0.720]

[[timing.port]]
name = "state_*"
modes = ["func"]
input_ns = [0.040, 0.720]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.040, 0.720]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.040, 5.0]
output_ns = [-0.020, 5.0]

[[timing.port]]
name = "link_out*"
modes = ["shift"]
output_ns = [-0.040, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.040, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

# structure
[[allow]]
what = "constant_output"
names = ["grad_out[0]", "grad_out[4]", "grad_out[8]", "grad_out[12]", "grad_out[16]", "grad_out[20]", "grad_out[24]", "grad_out[28]", "grad_out[32]", "grad_out[36]", "grad_out[40]"]
reason = "a gradient term sums four signs of +1 or -1, so it is always even and its low bit is 0; the port keeps the 4-bit two's complement format of the specification"

[[allow]]
what = "unread_input"
names = ["link_in[56]", "link_in[57]", "link_in[58]", "link_in[59]", "link_in[60]", "link_in[61]", "link_in[62]", "link_in[63]", "link_in[64]", "link_in[65]", "link_in[66]", "link_in[67]", "link_in[68]", "link_in[69]", "link_in[70]", "link_in[71]", "link_in[72]", "link_in[73]", "link_in[74]", "link_in[75]", "link_in[76]"]
reason = "with 10 taps lane 0 reaches back nine samples, so the third hop's lanes 0 to 2 are older than any tap needs; every hop carries a whole tile's four samples so that all tiles share one layout"
