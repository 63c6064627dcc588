set ::clock_tree_built 1
set input 5_1_grt.odb
source flow/lib/open.tcl
set reports $out/reports
file delete $reports/route_drc.rpt
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/logs/route_maze.log \
    -drc_report_iter_step 5 -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
}
if {![design_is_routed]} {
    error "the block has unrouted nets"
}

write_db $out/5_route.odb

set summary [open $reports/route_summary.txt w]
puts $summary "detailed route violations $violations"
close $summary
