include = "signoff/srm_lane.limits.toml"
design = "designs/srm_lane.json"

[files]
synth = "build/srm_lane/1_synth.v"
odb = "build/srm_lane/6_final.odb"
gds = "build/srm_lane/6_final.gds"

# Lane port budgets: the link, register bus and releases are registered on both sides of the
# lane boundary, so each side takes half a period. The egress ports are the block's own.
[[timing.port]]
name = ["feed_*", "cfg_*", "rel_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# In the functional mode the chain ends take the link's budget, so that they stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/srm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srm_lane/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan"
