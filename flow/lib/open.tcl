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
