kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The static drop is judged with each SRAM drawing 3 mW above its own power
# from the kit view, since a gated array's own power on the workload falls
# below the 3 mW per SRAM of the specification.
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_128x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 14100
