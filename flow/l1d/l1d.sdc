# The mode comes from the sign-off run; the flow times func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# clocks
set clk_period [expr {$shift ? 10000 : 1111}]
set hclk_period [expr {$shift ? 10000 : 2000}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# scan enable, held in each mode; it also drives the test enable of every clock gate
if {$shift} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and take 10% either way. They are seen
# here only when the quadrants are read as netlists for flat timing.
set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_128x64}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# The quadrant's timing model gives each output one clock-to-output arc, from
# the late path, while its early path is shorter than the derates alone make
# it: the kit's input pins take the low end of their capacitance range there.
# Its views give the lowest ratio of early to late arrival at its outputs for
# each corner, and its copies take the late derate times that ratio as their
# early derate. The flow, with slow and fast loaded together, takes the lower
# of the two. Flat timing reads the quadrant as a netlist and has no such cell,
# and an early sign-off run before the quadrant is built reads a stand-in of
# its own, whose library is not one of the quadrant's (l1d_quad_CORNER).
if {[llength [get_lib_cells -quiet l1d_quad_*/l1d_quad]]} {
    set quad_views build/l1d_quad/views
    if {[info exists ::env(BUILD)]} {
        set quad_views $::env(BUILD)/l1d_quad/views
    }
    set roles {slow fast}
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        set roles [list $::env(SIGNOFF_ROLE)]
    }
    set quad_ratio 1.0
    foreach role $roles {
        source $quad_views/l1d_quad_${role}_early.tcl
        set quad_ratio [expr {min($quad_ratio, $l1d_quad_early_ratio($role))}]
    }
    set quad_copies [get_cells {u_quad0 u_quad1 u_quad2 u_quad3}]
    set_timing_derate -early [expr {1.05 * $quad_ratio}] -cell_delay $quad_copies
}

proc port_budget {reference input output ports} {
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set fabric_side [at_mean_arrival hclk]
set core_scan [expr {0.3 * $clk_period}]
set fabric_scan [expr {0.3 * $hclk_period}]

# load and store ports
if {$shift} {
    port_budget $core_side $core_scan $core_scan {ld0_* ld1_* st_*}
} else {
    port_budget $core_side 445 555 {ld0_* ld1_* st_*}
}

# reload and write-through links
if {$shift} {
    port_budget $core_side $core_scan $core_scan {rl_* wt_*}
} else {
    port_budget $core_side 610 610 {rl_* wt_*}
}

# ahb-lite port
if {$shift} {
    port_budget $fabric_side $fabric_scan $fabric_scan {ahb_*}
} else {
    port_budget $fabric_side 1000 1000 {ahb_*}
}

# scan ports
set fabric_chain {scan_in[39] scan_out[39]}
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_side $core_scan $core_scan $core_chains
port_budget $fabric_side $fabric_scan $fabric_scan $fabric_chain
set_input_delay {*}$core_side -max $core_scan [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_side -max $fabric_scan [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_side -min 0 [get_ports scan_en] -add_delay

# resets, referred to their own clocks and bounded below
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$fabric_side 0 [get_ports hresetn]

# Resets are asynchronous at the pins and reach only the reset synchronizers,
# whose first stages clear at once and release on the next edges.
set reset_pins [get_ports {rst_n hresetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Request, acknowledge and core-ready levels cross into l1d_sync stages. The
# bound keeps their wires short; hold has no meaning between the domains. The
# launching clock is named, because the synchronizer's own reset reaches the
# same pins from inside its domain.
set fabric_to_core_sync [get_pins {
    u_regs_core.u_request_sync.stage1_reg/D
    u_regs_core.g_way_disable_sync[*].u_way_disable_sync.stage1_reg/D}]
set core_to_fabric_sync [get_pins {
    u_regs.u_core_ready_sync.stage1_reg/D
    u_regs.u_acknowledge_sync.stage1_reg/D
    u_regs.u_acknowledge_phase_sync.stage1_reg/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $fabric_to_core_sync
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core_sync
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $core_to_fabric_sync
set_false_path -hold -from [get_clocks clk] -to $core_to_fabric_sync

# The request fields and the response word are held for the whole handshake and
# sampled only after the synchronized request or acknowledge, so they need the
# same bound and no hold check in the other domain.
set request_fields [get_pins {
    u_regs.request_phase_reg/CLK
    u_regs.request_command[*]_reg/CLK
    u_regs.request_tag_reg/CLK
    u_regs.request_set[*]_reg/CLK
    u_regs.request_bank[*]_reg/CLK
    u_regs.request_way[*]_reg/CLK
    u_regs.request_wdata[*]_reg/CLK}]
set response_word [get_pins {u_regs_core.response_data[*]_reg/CLK}]
set_max_delay 1111 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from $response_word -to [get_clocks hclk]
set_false_path -hold -from $response_word -to [get_clocks hclk]
