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

[[mode]]
name = "func"
sdc = ["flow/l1d_quad/l1d_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l1d_quad/l1d_quad.sdc"]
