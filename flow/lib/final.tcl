set ::clock_tree_built 1
set input 5_eco.odb
source flow/lib/open.tcl
source flow/lib/report_clock.tcl
set reports $out/reports
set block_db [ord::get_db_block]

# Plain fillers only, since decaps added after routing can break spacing to
# wires. Each flavor fills beside its own cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# every row filled
set row_area 0.0
foreach row [$block_db getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set unfilled [expr {($row_area - $cell_area) / [$block_db getDbUnitsPerMicron] ** 2}]
if {$unfilled > 0.001} {
    error [format "%.3f um2 of the rows is left unfilled" $unfilled]
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# One set of extraction rules serves the kit, read once for each corner.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
# The port budgets count from the mean clock arrival, which open.tcl took
# before the routed parasitics were read: on the gated quadrant that put the
# reference register 9.6 ps ahead of the one that sign-off takes, and an
# input path that the flow read at +9.1 ps missed sign-off by 0.5 ps. The
# constraints are read again on the routed wires.
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

report_clock_arrivals $reports/final_clock.txt
report_corner_slacks $reports/final_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

set summary [open $reports/final_summary.txt w]
puts -nonewline $summary [exec cat $reports/final_slack.txt]
puts -nonewline $summary [exec cat $reports/final_clock.txt]
close $summary
