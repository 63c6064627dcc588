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

# Congestion from a global route that is not kept. At the platform's 25% layer
# adjustment the router spent 15 minutes to bring overflow down to 36, so the
# estimate runs at 15% and stops after ten rounds of rip-up.
set_global_routing_layer_adjustment M2-[lindex $routing_layers end] 0.15
utl::teeFileBegin $reports/place_congestion.txt
global_route -allow_congestion -congestion_iterations 10 -verbose
utl::teeFileEnd
set route_log [exec cat $reports/place_congestion.txt]
if {![regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> usage horizontal vertical overflow]} {
    error "no congestion table in the global route"
}
puts $summary "global route estimate: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"

# Static drop at the slow corner with 3 mW in each sram, fed from the pins on
# the top layer of the grid. A level with hardened blocks is fed from its bumps
# instead, which this estimate does not model, so it is left to sign-off there.
if {[llength $blackboxes] == 0} {
    set_pdnsim_net_voltage -net VDD -voltage 0.63
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] in $sram_names} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
        }
    }
    foreach net {VDD VSS} {
        utl::teeFileBegin $reports/place_ir_$net.txt
        analyze_power_grid -net $net -corner slow -source_type FULL
        utl::teeFileEnd
        if {![regexp {Percentage drop\s*:\s*([\d.]+)} [exec cat $reports/place_ir_$net.txt] -> drop]} {
            error "no drop reported for $net"
        }
        puts $summary "static drop on $net: $drop%"
    }
}
close $summary
puts [exec cat $reports/place_summary.txt]
