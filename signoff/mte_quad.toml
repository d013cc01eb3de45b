include = "signoff/mte_quad.limits.toml"
design = "designs/mte_quad.json"

[vars]
engine_run = "build/signoff/run/mte_engine"

[files]
synth = "build/flow/mte_quad/1_synth.v"
odb = "build/flow/mte_quad/6_final.odb"
gds = "build/flow/mte_quad/6_final.gds"

# the slew bound that both levels hold
[timing]
max_slew_ns = 0.25

[[mode]]
name = "func"
sdc = ["constraints/mte_quad.sdc", "constraints/signal_bounds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_quad.sdc", "constraints/signal_bounds.sdc"]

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
gds = "build/flow/mte_engine/6_final.gds"
lib = { slow = "build/flow/mte_engine/mte_engine_ss.lib", typical = "build/flow/mte_engine/mte_engine_tt.lib", fast = "build/flow/mte_engine/mte_engine_ff.lib" }
report = "$engine_run/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.transfer"]
reason = "request level of the four-phase transfer, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.access_ack"]
reason = "acknowledge level of the four-phase transfer, from clk back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "the command is held while the request is up, and clk loads it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_rdata", "u_regport.access_error"]
reason = "read data and error are held while the acknowledge is up, and reg_clk loads them behind the synchronized acknowledge"

# constant read data bits
# Bits 31 to 27 of each engine's configuration read data come from tie cells in the engine's netlist, since no
# configuration register drives them, so the engine's Liberty has no arc for them and they reach the read data
# register without a clock.
[[crossing]]
scheme = "static"
from = ["u_engine*.cfg_rsp_rdata"]
to = ["u_regport.access_rdata"]
reason = "bits 31 to 27 are tied low inside the engine and never change"

# resets
# Shift holds both resets released by case analysis, so the entries are for the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

# The register port's reg_clk side sees the clk domain's reset through a synchronizer of its own, so that it
# never acknowledges a transfer while that domain is in reset (interface manual, Register port).
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stages[1]"]
modes = ["func"]
reason = "the clk domain's synchronized reset, asserted asynchronously at the reg_clk side and released there through u_regport.u_clk_live_sync"

# bump feed points
# Written from the power stage's bumps.tsv by scripts/power_sources.py --write, three points on the M9 strap under
# each pad; make check-power-sources fails when the two differ.
[power]
sources.VDD = [
  ["M9", 29.632, 23.740], ["M9", 29.632, 29.740], ["M9", 29.632, 35.740],
  ["M9", 29.632, 63.740], ["M9", 29.632, 69.740], ["M9", 29.632, 75.740],
  ["M9", 29.632, 103.740], ["M9", 29.632, 109.740], ["M9", 29.632, 115.740],
  ["M9", 29.632, 143.740], ["M9", 29.632, 149.740], ["M9", 29.632, 155.740],
  ["M9", 29.632, 183.740], ["M9", 29.632, 189.740], ["M9", 29.632, 195.740],
  ["M9", 29.632, 223.740], ["M9", 29.632, 229.740], ["M9", 29.632, 235.740],
  ["M9", 29.632, 263.740], ["M9", 29.632, 269.740], ["M9", 29.632, 275.740],
  ["M9", 69.632, 23.740], ["M9", 69.632, 29.740], ["M9", 69.632, 35.740],
  ["M9", 69.632, 63.740], ["M9", 69.632, 69.740], ["M9", 69.632, 75.740],
  ["M9", 69.632, 103.740], ["M9", 69.632, 109.740], ["M9", 69.632, 115.740],
  ["M9", 69.632, 143.740], ["M9", 69.632, 149.740], ["M9", 69.632, 155.740],
  ["M9", 69.632, 183.740], ["M9", 69.632, 189.740], ["M9", 69.632, 195.740],
  ["M9", 69.632, 223.740], ["M9", 69.632, 229.740], ["M9", 69.632, 235.740],
  ["M9", 69.632, 263.740], ["M9", 69.632, 269.740], ["M9", 69.632, 275.740],
  ["M9", 109.632, 23.740], ["M9", 109.632, 29.740], ["M9", 109.632, 35.740],
  ["M9", 109.632, 63.740], ["M9", 109.632, 69.740], ["M9", 109.632, 75.740],
  ["M9", 109.632, 103.740], ["M9", 109.632, 109.740], ["M9", 109.632, 115.740],
  ["M9", 109.632, 143.740], ["M9", 109.632, 149.740], ["M9", 109.632, 155.740],
  ["M9", 109.632, 183.740], ["M9", 109.632, 189.740], ["M9", 109.632, 195.740],
  ["M9", 109.632, 223.740], ["M9", 109.632, 229.740], ["M9", 109.632, 235.740],
  ["M9", 109.632, 263.740], ["M9", 109.632, 269.740], ["M9", 109.632, 275.740],
  ["M9", 149.632, 23.740], ["M9", 149.632, 29.740], ["M9", 149.632, 35.740],
  ["M9", 149.632, 63.740], ["M9", 149.632, 69.740], ["M9", 149.632, 75.740],
  ["M9", 149.632, 103.740], ["M9", 149.632, 109.740], ["M9", 149.632, 115.740],
  ["M9", 149.632, 143.740], ["M9", 149.632, 149.740], ["M9", 149.632, 155.740],
  ["M9", 149.632, 183.740], ["M9", 149.632, 189.740], ["M9", 149.632, 195.740],
  ["M9", 149.632, 223.740], ["M9", 149.632, 229.740], ["M9", 149.632, 235.740],
  ["M9", 149.632, 263.740], ["M9", 149.632, 269.740], ["M9", 149.632, 275.740],
  ["M9", 189.632, 23.740], ["M9", 189.632, 29.740], ["M9", 189.632, 35.740],
  ["M9", 189.632, 63.740], ["M9", 189.632, 69.740], ["M9", 189.632, 75.740],
  ["M9", 189.632, 103.740], ["M9", 189.632, 109.740], ["M9", 189.632, 115.740],
  ["M9", 189.632, 143.740], ["M9", 189.632, 149.740], ["M9", 189.632, 155.740],
  ["M9", 189.632, 183.740], ["M9", 189.632, 189.740], ["M9", 189.632, 195.740],
  ["M9", 189.632, 223.740], ["M9", 189.632, 229.740], ["M9", 189.632, 235.740],
  ["M9", 189.632, 263.740], ["M9", 189.632, 269.740], ["M9", 189.632, 275.740],
  ["M9", 229.632, 23.740], ["M9", 229.632, 29.740], ["M9", 229.632, 35.740],
  ["M9", 229.632, 63.740], ["M9", 229.632, 69.740], ["M9", 229.632, 75.740],
  ["M9", 229.632, 103.740], ["M9", 229.632, 109.740], ["M9", 229.632, 115.740],
  ["M9", 229.632, 143.740], ["M9", 229.632, 149.740], ["M9", 229.632, 155.740],
  ["M9", 229.632, 183.740], ["M9", 229.632, 189.740], ["M9", 229.632, 195.740],
  ["M9", 229.632, 223.740], ["M9", 229.632, 229.740], ["M9", 229.632, 235.740],
  ["M9", 229.632, 263.740], ["M9", 229.632, 269.740], ["M9", 229.632, 275.740],
  ["M9", 269.632, 23.740], ["M9", 269.632, 29.740], ["M9", 269.632, 35.740],
  ["M9", 269.632, 63.740], ["M9", 269.632, 69.740], ["M9", 269.632, 75.740],
  ["M9", 269.632, 103.740], ["M9", 269.632, 109.740], ["M9", 269.632, 115.740],
  ["M9", 269.632, 143.740], ["M9", 269.632, 149.740], ["M9", 269.632, 155.740],
  ["M9", 269.632, 183.740], ["M9", 269.632, 189.740], ["M9", 269.632, 195.740],
  ["M9", 269.632, 223.740], ["M9", 269.632, 229.740], ["M9", 269.632, 235.740],
  ["M9", 269.632, 263.740], ["M9", 269.632, 269.740], ["M9", 269.632, 275.740],
  ["M9", 309.632, 23.740], ["M9", 309.632, 29.740], ["M9", 309.632, 35.740],
  ["M9", 309.632, 63.740], ["M9", 309.632, 69.740], ["M9", 309.632, 75.740],
  ["M9", 309.632, 103.740], ["M9", 309.632, 109.740], ["M9", 309.632, 115.740],
  ["M9", 309.632, 143.740], ["M9", 309.632, 149.740], ["M9", 309.632, 155.740],
  ["M9", 309.632, 183.740], ["M9", 309.632, 189.740], ["M9", 309.632, 195.740],
  ["M9", 309.632, 223.740], ["M9", 309.632, 229.740], ["M9", 309.632, 235.740],
  ["M9", 309.632, 263.740], ["M9", 309.632, 269.740], ["M9", 309.632, 275.740],
  ["M9", 349.632, 23.740], ["M9", 349.632, 29.740], ["M9", 349.632, 35.740],
  ["M9", 349.632, 63.740], ["M9", 349.632, 69.740], ["M9", 349.632, 75.740],
  ["M9", 349.632, 103.740], ["M9", 349.632, 109.740], ["M9", 349.632, 115.740],
  ["M9", 349.632, 143.740], ["M9", 349.632, 149.740], ["M9", 349.632, 155.740],
  ["M9", 349.632, 183.740], ["M9", 349.632, 189.740], ["M9", 349.632, 195.740],
  ["M9", 349.632, 223.740], ["M9", 349.632, 229.740], ["M9", 349.632, 235.740],
  ["M9", 349.632, 263.740], ["M9", 349.632, 269.740], ["M9", 349.632, 275.740],
]
sources.VSS = [
  ["M9", 9.632, 3.740], ["M9", 9.632, 9.740], ["M9", 9.632, 15.740],
  ["M9", 9.632, 43.740], ["M9", 9.632, 49.740], ["M9", 9.632, 55.740],
  ["M9", 9.632, 83.740], ["M9", 9.632, 89.740], ["M9", 9.632, 95.740],
  ["M9", 9.632, 123.740], ["M9", 9.632, 129.740], ["M9", 9.632, 135.740],
  ["M9", 9.632, 163.740], ["M9", 9.632, 169.740], ["M9", 9.632, 175.740],
  ["M9", 9.632, 203.740], ["M9", 9.632, 209.740], ["M9", 9.632, 215.740],
  ["M9", 9.632, 243.740], ["M9", 9.632, 249.740], ["M9", 9.632, 255.740],
  ["M9", 49.632, 3.740], ["M9", 49.632, 9.740], ["M9", 49.632, 15.740],
  ["M9", 49.632, 43.740], ["M9", 49.632, 49.740], ["M9", 49.632, 55.740],
  ["M9", 49.632, 83.740], ["M9", 49.632, 89.740], ["M9", 49.632, 95.740],
  ["M9", 49.632, 123.740], ["M9", 49.632, 129.740], ["M9", 49.632, 135.740],
  ["M9", 49.632, 163.740], ["M9", 49.632, 169.740], ["M9", 49.632, 175.740],
  ["M9", 49.632, 203.740], ["M9", 49.632, 209.740], ["M9", 49.632, 215.740],
  ["M9", 49.632, 243.740], ["M9", 49.632, 249.740], ["M9", 49.632, 255.740],
  ["M9", 89.632, 3.740], ["M9", 89.632, 9.740], ["M9", 89.632, 15.740],
  ["M9", 89.632, 43.740], ["M9", 89.632, 49.740], ["M9", 89.632, 55.740],
  ["M9", 89.632, 83.740], ["M9", 89.632, 89.740], ["M9", 89.632, 95.740],
  ["M9", 89.632, 123.740], ["M9", 89.632, 129.740], ["M9", 89.632, 135.740],
  ["M9", 89.632, 163.740], ["M9", 89.632, 169.740], ["M9", 89.632, 175.740],
  ["M9", 89.632, 203.740], ["M9", 89.632, 209.740], ["M9", 89.632, 215.740],
  ["M9", 89.632, 243.740], ["M9", 89.632, 249.740], ["M9", 89.632, 255.740],
  ["M9", 129.632, 3.740], ["M9", 129.632, 9.740], ["M9", 129.632, 15.740],
  ["M9", 129.632, 43.740], ["M9", 129.632, 49.740], ["M9", 129.632, 55.740],
  ["M9", 129.632, 83.740], ["M9", 129.632, 89.740], ["M9", 129.632, 95.740],
  ["M9", 129.632, 123.740], ["M9", 129.632, 129.740], ["M9", 129.632, 135.740],
  ["M9", 129.632, 163.740], ["M9", 129.632, 169.740], ["M9", 129.632, 175.740],
  ["M9", 129.632, 203.740], ["M9", 129.632, 209.740], ["M9", 129.632, 215.740],
  ["M9", 129.632, 243.740], ["M9", 129.632, 249.740], ["M9", 129.632, 255.740],
  ["M9", 169.632, 3.740], ["M9", 169.632, 9.740], ["M9", 169.632, 15.740],
  ["M9", 169.632, 43.740], ["M9", 169.632, 49.740], ["M9", 169.632, 55.740],
  ["M9", 169.632, 83.740], ["M9", 169.632, 89.740], ["M9", 169.632, 95.740],
  ["M9", 169.632, 123.740], ["M9", 169.632, 129.740], ["M9", 169.632, 135.740],
  ["M9", 169.632, 163.740], ["M9", 169.632, 169.740], ["M9", 169.632, 175.740],
  ["M9", 169.632, 203.740], ["M9", 169.632, 209.740], ["M9", 169.632, 215.740],
  ["M9", 169.632, 243.740], ["M9", 169.632, 249.740], ["M9", 169.632, 255.740],
  ["M9", 209.632, 3.740], ["M9", 209.632, 9.740], ["M9", 209.632, 15.740],
  ["M9", 209.632, 43.740], ["M9", 209.632, 49.740], ["M9", 209.632, 55.740],
  ["M9", 209.632, 83.740], ["M9", 209.632, 89.740], ["M9", 209.632, 95.740],
  ["M9", 209.632, 123.740], ["M9", 209.632, 129.740], ["M9", 209.632, 135.740],
  ["M9", 209.632, 163.740], ["M9", 209.632, 169.740], ["M9", 209.632, 175.740],
  ["M9", 209.632, 203.740], ["M9", 209.632, 209.740], ["M9", 209.632, 215.740],
  ["M9", 209.632, 243.740], ["M9", 209.632, 249.740], ["M9", 209.632, 255.740],
  ["M9", 249.632, 3.740], ["M9", 249.632, 9.740], ["M9", 249.632, 15.740],
  ["M9", 249.632, 43.740], ["M9", 249.632, 49.740], ["M9", 249.632, 55.740],
  ["M9", 249.632, 83.740], ["M9", 249.632, 89.740], ["M9", 249.632, 95.740],
  ["M9", 249.632, 123.740], ["M9", 249.632, 129.740], ["M9", 249.632, 135.740],
  ["M9", 249.632, 163.740], ["M9", 249.632, 169.740], ["M9", 249.632, 175.740],
  ["M9", 249.632, 203.740], ["M9", 249.632, 209.740], ["M9", 249.632, 215.740],
  ["M9", 249.632, 243.740], ["M9", 249.632, 249.740], ["M9", 249.632, 255.740],
  ["M9", 289.632, 3.740], ["M9", 289.632, 9.740], ["M9", 289.632, 15.740],
  ["M9", 289.632, 43.740], ["M9", 289.632, 49.740], ["M9", 289.632, 55.740],
  ["M9", 289.632, 83.740], ["M9", 289.632, 89.740], ["M9", 289.632, 95.740],
  ["M9", 289.632, 123.740], ["M9", 289.632, 129.740], ["M9", 289.632, 135.740],
  ["M9", 289.632, 163.740], ["M9", 289.632, 169.740], ["M9", 289.632, 175.740],
  ["M9", 289.632, 203.740], ["M9", 289.632, 209.740], ["M9", 289.632, 215.740],
  ["M9", 289.632, 243.740], ["M9", 289.632, 249.740], ["M9", 289.632, 255.740],
  ["M9", 329.632, 3.740], ["M9", 329.632, 9.740], ["M9", 329.632, 15.740],
  ["M9", 329.632, 43.740], ["M9", 329.632, 49.740], ["M9", 329.632, 55.740],
  ["M9", 329.632, 83.740], ["M9", 329.632, 89.740], ["M9", 329.632, 95.740],
  ["M9", 329.632, 123.740], ["M9", 329.632, 129.740], ["M9", 329.632, 135.740],
  ["M9", 329.632, 163.740], ["M9", 329.632, 169.740], ["M9", 329.632, 175.740],
  ["M9", 329.632, 203.740], ["M9", 329.632, 209.740], ["M9", 329.632, 215.740],
  ["M9", 329.632, 243.740], ["M9", 329.632, 249.740], ["M9", 329.632, 255.740],
  ["M9", 369.632, 3.740], ["M9", 369.632, 9.740], ["M9", 369.632, 15.740],
  ["M9", 369.632, 43.740], ["M9", 369.632, 49.740], ["M9", 369.632, 55.740],
  ["M9", 369.632, 83.740], ["M9", 369.632, 89.740], ["M9", 369.632, 95.740],
  ["M9", 369.632, 123.740], ["M9", 369.632, 129.740], ["M9", 369.632, 135.740],
  ["M9", 369.632, 163.740], ["M9", 369.632, 169.740], ["M9", 369.632, 175.740],
  ["M9", 369.632, 203.740], ["M9", 369.632, 209.740], ["M9", 369.632, 215.740],
  ["M9", 369.632, 243.740], ["M9", 369.632, 249.740], ["M9", 369.632, 255.740],
]
