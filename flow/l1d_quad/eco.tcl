# margins left for flat timing, where hold inside the block reads a few
# picoseconds worse than alone
set eco_setup_margin 10
set eco_hold_margin 6
set eco_buffer_percent 2

# A BUFx2 on a long routed wire breaks the slew limit, so the ECO repeats with
# stronger buffers only.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent
repair_hold $eco_hold_margin $eco_buffer_percent
unset_dont_use {BUFx2_ASAP7_75t_*}
