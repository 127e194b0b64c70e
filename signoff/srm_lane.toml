include = "signoff/srm_lane.limits.toml"
design = "designs/srm_lane.json"

[files]
synth = "build/srm_lane/1_synth.v"
odb = "build/srm_lane/6_final.odb"
gds = "build/srm_lane/6_final.gds"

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
