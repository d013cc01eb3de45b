include = "signoff/mte_engine.limits.toml"
design = "designs/mte_engine.json"

[files]
synth = "build/flow/mte_engine/1_synth.v"
odb = "build/flow/mte_engine/6_final.odb"
gds = "build/flow/mte_engine/6_final.gds"

# the slew bound that both levels hold, and the fanout limit of the constraints
[timing]
max_slew_ns = 0.25
max_fanout = 64

[[mode]]
name = "func"
sdc = ["constraints/mte_engine.sdc", "constraints/signal_bounds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_engine.sdc", "constraints/signal_bounds.sdc"]

# budgets of the four placements, derived in the floorplan manual
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["spine_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan form and stitches the chains after the power grid"

# register bits above 26
[[allow]]
what = "constant_output"
names = ["cfg_rsp_rdata[27]", "cfg_rsp_rdata[28]", "cfg_rsp_rdata[29]", "cfg_rsp_rdata[30]", "cfg_rsp_rdata[31]"]
reason = "no register holds these bits, which read 0"

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "no register holds these bits, so writes ignore them"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
