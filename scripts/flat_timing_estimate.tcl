# Stands in for the top's routed netlist and SPEF before the top is routed.
# The wires are estimated from placement, and clock nets get no parasitics.
set input [file tail $::env(ESTIMATE_DB)]
source flow/lib/open.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
