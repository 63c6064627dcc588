# trunk cells
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_reach 70.0

# tree cells below the taps
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120

# sink clusters and the longest clock wire without a repeater
set sink_cluster_size 20
set sink_cluster_diameter 30
set clock_wire_length 40

# A quadrant model written before its clock tree has no clock tree path. The
# taps are then balanced against this latency at the slow corner, the middle
# of the quadrant's tree as built.
set quad_clock_latency 135.0

# The trunk keeps its double width and spacing through routing.
set kept_rule_nets {clock_trunk_*}

# margins for repair after the tree
set slew_margin 20
set setup_margin 10
set hold_margin 6
set repair_buffer_percent 30

# slew allowed at the slow corner on the sinks of a buffer for outlying clock
# sinks, where it is moved toward its leaf (the limit is 60 ps at the typical
# corner, about 75 ps at the slow one, and the slew
# rises fast toward the leaf buffer)
set far_sink_slew 45
