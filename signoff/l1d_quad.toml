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

# Port budgets of the partition, from the spine's paths in the assembled top
# (Design Specification, Quadrant port budgets). The default holds the
# latest minimum, and each named group below tightens it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.120, 0.778]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.120, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.005, 0.778]

[[timing.port]]
name = ["rd0_set*", "rd1_set*", "rst_n", "scan_en", "wr_bank*"]
modes = ["func"]
input_ns = [0.020, 0.778]

[[timing.port]]
name = ["cfg_way_disable*", "rd0_offset*"]
modes = ["func"]
input_ns = [0.025, 0.778]

[[timing.port]]
name = ["wr_data*", "wr_select"]
modes = ["func"]
input_ns = [0.025, 0.920]

[[timing.port]]
name = ["rd1_bank_mask*"]
modes = ["func"]
input_ns = [0.030, 0.778]

[[timing.port]]
name = ["rd0_bank_mask*", "rd0_size*", "rd0_tag*", "wr_kind*", "wr_tag*"]
modes = ["func"]
input_ns = [0.035, 0.778]

[[timing.port]]
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.035, 0.840]

[[timing.port]]
name = ["wr_way"]
modes = ["func"]
input_ns = [0.035, 0.950]

[[timing.port]]
name = ["rd1_offset*"]
modes = ["func"]
input_ns = [0.045, 0.778]

[[timing.port]]
name = ["wr_set*"]
modes = ["func"]
input_ns = [0.045, 0.780]

[[timing.port]]
name = ["wr_be*"]
modes = ["func"]
input_ns = [0.045, 0.850]

[[timing.port]]
name = ["wr_poison"]
modes = ["func"]
input_ns = [0.045, 0.950]

[[timing.port]]
name = ["rd1_tag*"]
modes = ["func"]
input_ns = [0.050, 0.778]

[[timing.port]]
name = ["wr_half"]
modes = ["func"]
input_ns = [0.060, 0.778]

[[timing.port]]
name = ["rd1_size*"]
modes = ["func"]
input_ns = [0.065, 0.778]

[[timing.port]]
name = ["rd1_valid"]
modes = ["func"]
input_ns = [0.095, 0.990]

[[timing.port]]
name = ["rd0_valid"]
modes = ["func"]
input_ns = [0.120, 0.980]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.005, 7.0]

[[timing.port]]
name = ["rd0_set*", "rd1_set*", "rst_n", "scan_en", "wr_bank*"]
modes = ["shift"]
input_ns = [0.020, 7.0]

[[timing.port]]
name = ["cfg_way_disable*", "rd0_offset*", "wr_data*", "wr_select"]
modes = ["shift"]
input_ns = [0.025, 7.0]

[[timing.port]]
name = ["rd1_bank_mask*"]
modes = ["shift"]
input_ns = [0.030, 7.0]

[[timing.port]]
name = ["rd0_bank_mask*", "rd0_size*", "rd0_tag*", "wr_kind*", "wr_tag*", "wr_valid", "wr_way"]
modes = ["shift"]
input_ns = [0.035, 7.0]

[[timing.port]]
name = ["rd1_offset*", "wr_be*", "wr_poison", "wr_set*"]
modes = ["shift"]
input_ns = [0.045, 7.0]

[[timing.port]]
name = ["rd1_tag*"]
modes = ["shift"]
input_ns = [0.050, 7.0]

[[timing.port]]
name = ["wr_half"]
modes = ["shift"]
input_ns = [0.060, 7.0]

[[timing.port]]
name = ["rd1_size*"]
modes = ["shift"]
input_ns = [0.065, 7.0]

[[timing.port]]
name = ["rd1_valid"]
modes = ["shift"]
input_ns = [0.095, 7.0]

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
