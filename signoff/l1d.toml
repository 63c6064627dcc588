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

# AHB-Lite: SEQ and NONSEQ start the same single transfer, so only htrans[1]
# is read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register block takes SEQ and NONSEQ alike, so htrans[0] is not read"

# Crossings between clk and hclk. Both directions carry one request and its
# acknowledge as levels through two-flop synchronizers; the held request and
# the response word are captured only once the synchronized level has arrived.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_fabric_reset.stage1_reg", "u_fabric_reset.stage2_reg", "u_regs.u_core_reset_sync.stage1_reg", "u_regs.u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "each reset pin reaches only reset synchronizers: rst_n its core synchronizer and a second one on hclk that tells the register block when both domains are in reset, hresetn the fabric synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs_core.acknowledge_reg", "u_regs_core.acknowledge_phase_reg", "u_regs_core.core_ready_reg", "u_regs.way_disable_mask[*]_reg"]
reason = "request and acknowledge levels with the acknowledge's phase, the core's ready flag and each bit of the way-disable mask, each through a two-flop synchronizer. Software writes the mask at run time, and the bits of one write can arrive on different clk edges. The applied mask takes the synchronized mask only as a tag clear walk starts, and every step of the synchronized mask during a walk restarts it from row 0, so no intermediate mask acts outside a walk that clears every line"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_command[*]_reg", "u_regs.request_phase_reg", "u_regs.request_wdata[*]_reg", "u_regs.request_way[*]_reg", "u_regs.request_tag_reg", "u_regs.request_set[*]_reg", "u_regs.request_bank[*]_reg"]
reason = "the request's fields are held from before the request is raised until its acknowledge has been seen, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.response_data[*]_reg"]
reason = "the response word is held from before the acknowledge is raised until the next request, and the fabric reads it only behind the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["flow/l1d/l1d.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l1d/l1d.sdc"]
