set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
source flow/$block/setup.tcl
source flow/lib/kit.tcl

read_db $out/$input
source flow/lib/platform.tcl
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells

source flow/lib/constraints.tcl
set_routing_layers -signal M2-[lindex $routing_layers end] -clock M4-[lindex $routing_layers end]

# hold in both modes, shift with scan_en high
proc repair_hold {margin buffer_percent} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
}
