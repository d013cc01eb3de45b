include = "signoff/mte_quad.limits.toml"
design = "designs/mte_quad.json"

[files]
synth = "build/flow/mte_quad/1_synth.v"
odb = "build/flow/mte_quad/6_final.odb"
gds = "build/flow/mte_quad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_quad.sdc"]

# the chains' own ports, which the specification's port groups leave out
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan form and stitches the chains after the power grid"

[[macro]]
name = "mte_engine"
lef = "build/flow/mte_engine/mte_engine.lef"
lib = { slow = "build/flow/mte_engine/mte_engine_ss.lib", typical = "build/flow/mte_engine/mte_engine_tt.lib", fast = "build/flow/mte_engine/mte_engine_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
