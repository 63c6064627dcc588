set ::clock_tree_built 1
set input 5_repair.odb
source flow/lib/open.tcl
source flow/lib/report_clock.tcl
source flow/lib/incremental.tcl
set reports $out/reports/5_eco
file mkdir $reports
set_propagated_clock [all_clocks]

# parasitics of the repaired database, extracted in a session of their own
# with the rules that sign-off uses
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_repair.spef
}
# The port budgets count from the mean clock arrival, which open.tcl took
# before the routed parasitics were read: on the gated quadrant that put the
# reference register 9.6 ps ahead of the one that sign-off takes, and an
# input path that the flow read at +9.1 ps missed sign-off by 0.5 ps. The
# constraints are read again on the routed wires.
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
report_corner_slacks $reports/eco_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt

# nets whose parasitics the SPEF gives
set eco_read_nets [read_net_names]

# A block without edits of its own passes through unchanged.
edit_start
if {[file exists flow/$block/eco.tcl]} {
    source flow/$block/eco.tcl
}
lassign [edit_finish $reports/eco_drc.rpt] changed rerouted unrouted violations
write_db $out/5_eco.odb

set summary [open $reports/eco_summary.txt w]
puts $summary "cells added or resized $changed, nets routed again $rerouted, nets without a wire $unrouted, detailed route violations $violations"
puts -nonewline $summary [exec cat $reports/eco_slack_before.txt]
close $summary
