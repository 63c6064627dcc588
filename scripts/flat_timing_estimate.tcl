# Stands in for the top's routed netlist and SPEF while the top is only
# placed: wires are estimated from placement, the clock net has no tree yet.
set input [file tail $::env(ESTIMATE_DB)]
source flow/lib/open.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
