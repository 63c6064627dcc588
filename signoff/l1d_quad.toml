include = "signoff/l1d_quad.limits.toml"
design = "designs/l1d_quad.json"
patience = 2

[files]
synth = "build/l1d_quad/1_synth.v"
odb = "build/l1d_quad/6_final.odb"
gds = "build/l1d_quad/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan flops are swapped in after the floorplan and stitched by location after
# global placement, so the RTL and the synthesized netlist have neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/l1d_quad/l1d_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l1d_quad/l1d_quad.sdc"]

# Port budgets of the partition: the spine keeps 70% of the period on every
# port, and its shortest path to a quadrant pin is a register in the channel.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.778]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The spine never drives some port combinations that the quadrant's port rules
# still define, so a direct bench of the quadrant checks those rules.
[[extra_bench]]
top = "l1d_quad_tb"
files = ["tb/l1d_quad_tb.sv"]
plusargs = ["+test=ports"]
