set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
source flow/lib/open.tcl
source flow/$block/clock.tcl
source flow/lib/report_clock.tcl
source flow/lib/incremental.tcl
set repaired_db $::env(REPAIR_OUTPUT)
set reports $out/reports/[file rootname $repaired_db]
file mkdir $reports
set block_db [ord::get_db_block]
set_propagated_clock [all_clocks]

# routed parasitics, extracted in a session of their own
foreach corner {slow fast} {
    read_spef -corner $corner $out/[file rootname $input].spef
}
# The port budgets count from the mean clock arrival, which open.tcl took
# before the routed parasitics were read: on the gated quadrant that put the
# reference register 9.6 ps ahead of the one that sign-off takes, and an
# input path that the flow read at +9.1 ps missed sign-off by 0.5 ps. The
# constraints are read again on the routed wires.
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
report_corner_slacks $reports/repair_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical_before.txt

if {[info exists routed_dont_use]} {
    set_dont_use $routed_dont_use
}
edit_start
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# No buffer removal on routed wires: its slew estimate crashed repair_timing
# (signal 11 in UnbufferMove) on a quadrant whose input wr_data[44] missed
# after route, and a removed buffer leaves its wires to be routed again.
repair_setup_routed -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $repair_buffer_percent -skip_buffer_removal
repair_hold $hold_margin $repair_buffer_percent
lassign [edit_finish $reports/repair_drc.rpt] changed rerouted unrouted violations
write_db $out/$repaired_db

set summary [open $reports/repair_summary.txt w]
puts $summary "cells added or resized $changed, nets routed again $rerouted, nets without a wire $unrouted, detailed route violations $violations"
puts -nonewline $summary [exec cat $reports/repair_slack_before.txt]
close $summary
