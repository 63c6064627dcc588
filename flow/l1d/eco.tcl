# margins left for flat timing, which reads hold across the quadrant pins a
# few picoseconds worse than the top alone
set eco_setup_margin 10
set eco_hold_margin 6
set eco_buffer_percent 2

# A BUFx2 on a long routed wire breaks the slew limit, so the ECO repeats with
# stronger buffers only.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# No buffer removal on routed wires: its slew estimate crashed repair_timing
# (signal 11 in UnbufferMove) on a quadrant whose input wr_data[44] missed
# after route, and a removed buffer leaves its wires to be routed again.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent -skip_buffer_removal
repair_hold $eco_hold_margin $eco_buffer_percent

# The core inputs are held to an extra 15 ps of hold, since sign-off picks
# the register at the mean clock arrival one corner at a time and read them
# worse than a session with both corners.
set core_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_* rl_* wt_*}]
set_input_delay {*}[at_mean_arrival clk] -min -15 -add_delay $core_inputs
repair_hold $eco_hold_margin $eco_buffer_percent
unset_dont_use {BUFx2_ASAP7_75t_*}
