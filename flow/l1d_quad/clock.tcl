# tree cells and wire
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers {M4 M5}

# The quadrant's share of the 600 ps insertion limit; the top trunk takes the rest.
set clock_insertion_limit 300
set clock_skew_target 50

# sinks
set sink_cluster_size 20
set sink_cluster_diameter 30

# The tree builder gives macros a tree of their own and clocks them early. The
# sram clock pins leave the clock net while the tree is built and are then
# joined to the register tree nearest to each column.
set sram_clock_pins {rclk wclk clk}

# margins for repair after the tree
set hold_margin 6
set setup_margin 10
