include = "signoff/srm_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/srm_lane"

[files]
synth = "build/srm_top/1_synth.v"
odb = "build/srm_top/6_final.odb"
gds = "build/srm_top/6_final.gds"

# In the functional mode the chain ends take the budget of the north edge, and chain 24,
# which shifts on reg_clk, the register port's, so that they stay constrained.
[[timing.port]]
name = ["scan_in[24]", "scan_out[24]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[mode]]
name = "func"
sdc = ["constraints/srm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srm_top/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# The lane's routed views. The early check before the lane is routed reads the placed lane's
# views instead, with -D lane_views=build/srm_lane/place.
[[macro]]
name = "srm_lane"
lef = "$lane_views/srm_lane.lef"
gds = "build/srm_lane/6_final.gds"
lib = { slow = "$lane_views/srm_lane_slow.lib", typical = "$lane_views/srm_lane_typical.lib", fast = "$lane_views/srm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan"
