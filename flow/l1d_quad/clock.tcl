# tree cells
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set clock_library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120

# sink clusters
set sink_cluster_size 20
set sink_cluster_diameter 30

# sram clock pins and the cell of their own tree
set sram_clock_pins {rclk wclk clk}
set sram_clock_buffer BUFx12_ASAP7_75t_L

# share of the 600 ps insertion limit inside the quadrant
set clock_insertion_limit 300

# margins for repair after the tree
set setup_margin 10
set hold_margin 6
set repair_buffer_percent 30

# longest span of the registers on one clock leaf, in um
set clock_leaf_span 40

# Inputs whose maximum budget leaves the block little more than its port
# buffer and a gate (the quadrant's port budgets in the Design
# Specification): rd0_valid and rd1_valid at 980 and 990 ps into the read
# valid registers, wr_valid at 840 ps into the port clock gate. Setup slack
# of 30 ps at the clock tree keeps about 20 ps that routing took on these
# paths. A capture may clock registers up to 45 ps after the mean of the
# block's registers at the slow corner, which leaves 10 ps of the 55.5 ps
# that a port register may stand from that mean for routing.
set tight_input_ports {rd0_valid rd1_valid wr_valid}
set late_capture_slack 30
set late_capture_window 45

# the tag arrays' clock ahead of the data arrays', in ps, in the order that
# brings the tags to the data arrays' mean (sram_tag_target unset)
set sram_tag_lead 0

# The worst paths start at the arrays and take part of their time from an
# early array clock. Release 1.4's tree, whose leaves were buffers, put the
# arrays 27 ps ahead of the mean flop at this stage's estimate (53 ps in flat
# timing), and release 1.5's gated tree, fed from the clock pin, reached only
# 20.7 ps: its arrays arrived at 502.7 ps on average in flat timing at SS,
# against 495.8 ps in release 1.4. From release 1.5's figures, each ps of
# lead here moves the arrays about a ps earlier in flat timing (release 1.5:
# 203.2 ps here, 502.7 ps flat). A lead of 33 ps puts them about 490 ps
# there, under release 1.4's mean; the skew across both levels allows it
# once the top's latest registers are no longer its outlying sinks.
set sram_lead 33

# The data arrays' drivers take the master that gives them the earliest mean
# arrival, and the tag arrays are brought to the earliest data array; the
# root's master, with its feed, then sets the lead above.
set sram_tag_target earliest_data
set sram_tag_leaf_masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_root_masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# masters tried for the data arrays' branch drivers
set sram_branch_masters {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# a chain buffer at the fast corner is about 11 ps
set chain_trim_offset 5

# A BUFx2 that repair puts on a long routed wire broke the slew limit once
# extracted, so repair after route uses stronger buffers only.
set routed_dont_use {BUFx2_ASAP7_75t_*}

