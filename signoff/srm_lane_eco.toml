include = "signoff/srm_lane.limits.toml"
design = "$tree/designs/srm_lane.json"

[vars]
tree = "build/eco/tree"
build = "build"

[files]
synth = "$build/srm_lane_eco/1_synth.v"
odb = "$build/srm_lane_eco/6_final.odb"
gds = "$build/srm_lane_eco/6_final.gds"

# The functional change on the routed lane: only its own cells may differ.
[frozen]
start = "$build/srm_lane/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_regs.request_abandon*", "u_regs.pending*", "u_regs.rebuild*", "u_regs.abandon_discard*"]
reason = "the change's nine new registers are sinks on existing clock leaves; its other cells are new and move no cell of the base"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 360

# Lane port budgets, as in the base revision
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan; the change's new flops join existing chains"

[[allow]]
what = "constant_output"
names = ["rel_page_way[3]"]
reason = "the way number fits in three bits at WAYS = 6; the port keeps four bits for the sizing range"

[[allow]]
what = "unread_input"
names = ["feed_way[3]"]
reason = "the way number fits in three bits at WAYS = 6; the port keeps four bits for the sizing range"

# The abandon field reads bits 15 and 11:8; the other fields use bits 12:0 (bit 31 is taken separately).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no lane register field lies in bits 30:16, 14 or 13"
