include = "signoff/srm_top.limits.toml"
design = "design.json"
# The top is timed, extracted and checked with the four lanes as blocks, about 88,000 cells of
# its own: each tool of a check gets twice its usual time before it counts as timed out.
patience = 2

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

# CLOCK-DOMAIN CROSSINGS
# The register port is a four-phase handshake on reg_clk (interface note, register port). The
# bridge registers the port's request and words on reg_clk, and its request flag, the core's
# acknowledge and the core's running flag each cross through a two-flop synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_flag"]
to = ["u_bridge.u_request_sync.stage1"]
reason = "the bridge's request flag, a reg_clk register that stays high until the host drops reg_req or the core is seen in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack"]
reason = "the core's acknowledge, back to reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_running"]
reason = "the core's running flag, low while the core is in reset, back to reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "core reset, asynchronous at the pin"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_bridge.u_reset_sync.stage1"]
reason = "register port reset, asynchronous at the pin"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_wdata"]
reason = "taken on reg_clk on the edge that raises the request flag and held until the flag rises for the next request; every path to clk is bounded by 1,111 ps, and the core takes them on the access start, two core edges after the flag's first synchroniser stage"

[[crossing]]
scheme = "qualified"
from = ["access_data"]
to = ["reg_rdata"]
reason = "held by the core from the access's end; reg_rdata's clock gate opens on the acknowledge's synchroniser"
