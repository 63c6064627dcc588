# An ECO starts from the routed database of the frozen block and leaves its
# rtl and scripts as they are.
set eco_input 5_route.odb

# cells that an ECO may add or swap in; SLVT stays under the specification's 32%
set eco_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set eco_slvt_limit 32

# Hold inside the block reads a few picoseconds worse in flat timing than alone.
set eco_hold_margin 6
set eco_setup_margin 10

# cells may move this far when the ECO is legalized
set eco_max_displacement {50 10}
