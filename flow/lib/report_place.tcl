set reports $out/reports
set block_db [ord::get_db_block]

# worst paths at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/place_endpoints.txt

# cells and area
set cells 0
set flops 0
set slvt 0
set core_area [$block_db getCoreArea]
set free [expr {double([$core_area dx]) * [$core_area dy]}]
set used 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *DF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set summary [open $reports/place_summary.txt w]
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $summary "cells $cells, flops $flops, slvt [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $summary "utilization [format %.1f [expr {100.0 * $used / $free}]]% of the core, macros and taps included"

close $summary
puts [exec cat $reports/place_summary.txt]
