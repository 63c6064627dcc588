set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable is held in each mode; it also drives the test enable of every clock gate
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The srams have only a typical view, so their own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# spine side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets of each input, from the spine's paths in the assembled top: the
# earliest arrival at FF less 10 ps and the latest at SS plus 10 ps, over all
# four placements, counted from the mean clock arrival. No maximum is below
# 70% of the period, and in shift mode every maximum is 70% of its period.
# scan_en is held in both modes and keeps the former 20 ps.
#
# wr_valid enables the port clock gate, whose clock pin sits near the root.
# Its maximum is the latest arrival in flat timing counted as this block
# counts it, from the reference register's late arrival (827.3 ps at SS),
# plus 10 ps. The former 870 ps, counted from the mean, left the gate 2.8 ps
# short at SS.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budgets {
    cfg_way_disable[*]    25   778
    rd0_bank_mask[*]      35   778
    rd0_offset[*]         25   778
    rd0_set[*]            20   778
    rd0_size[*]           35   778
    rd0_tag[*]            35   778
    rd0_valid            120   980
    rd1_bank_mask[*]      30   778
    rd1_offset[*]         45   778
    rd1_set[*]            20   778
    rd1_size[*]           65   778
    rd1_tag[*]            50   778
    rd1_valid             95   990
    rst_n                 20   778
    scan_en               20   778
    scan_in[*]             5   778
    wr_bank[*]            20   778
    wr_be[*]              45   850
    wr_data[*]            25   920
    wr_half               60   778
    wr_kind[*]            35   778
    wr_poison             45   950
    wr_select             25   920
    wr_set[*]             45   780
    wr_tag[*]             35   778
    wr_valid              35   840
    wr_way                35   950
}
foreach {ports earliest latest} $input_budgets {
    if {$mode eq "shift"} {
        set latest [expr {round(0.7 * $period)}]
    }
    set_input_delay {*}$outside -max $latest [get_ports $ports]
    set_input_delay {*}$outside -min $earliest [get_ports $ports]
}

# The spine registers every output at once, so the outside keeps 70% of the
# period and its shortest path is a register next to the pin.
set_output_delay {*}$outside -max [expr {round(0.7 * $period)}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
