set input 3_place.odb
source flow/lib/open.tcl
set reports $out/reports
set block_db [ord::get_db_block]
set summary [open $reports/place_estimates.txt w]
estimate_parasitics -placement

# Congestion from a global route that is not kept, at the block's layer
# adjustments and stopped after ten rounds of rip-up. At the platform's 25% on
# every layer the router spent 15 minutes on the quadrant.
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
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
puts [exec cat $reports/place_estimates.txt]
