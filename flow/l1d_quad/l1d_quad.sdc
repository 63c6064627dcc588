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
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The spine registers every quadrant port, so the outside keeps 70% of the period
# in both directions and the quadrant gets the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.7 * $period)}]
set_input_delay {*}$outside -max $budget $inputs
set_output_delay {*}$outside -max $budget [all_outputs]

# shortest outside path: a spine register launching straight into the pin
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
