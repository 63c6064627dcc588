include = ["signoff/l1d.limits.toml", "flow/l1d/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/l1d/1_synth.v"
odb = "build/l1d/6_final.odb"
gds = "build/l1d/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "l1d_quad"
lef = "build/l1d_quad/views/l1d_quad.lef"
gds = "build/l1d_quad/6_final.gds"
lib = { slow = "build/l1d_quad/views/l1d_quad_slow.lib", typical = "build/l1d_quad/views/l1d_quad_typical.lib", fast = "build/l1d_quad/views/l1d_quad_fast.lib" }

# Scan flops are swapped in after the floorplan and stitched by location after
# global placement, so the RTL and the synthesized netlist have neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/l1d/l1d.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l1d/l1d.sdc"]
