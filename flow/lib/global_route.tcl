set ::clock_tree_built 1
set input 4_cts.odb
source flow/lib/open.tcl
source flow/$block/clock.tcl
source flow/lib/report_clock.tcl
set reports $out/reports
set_propagated_clock [all_clocks]

# The kit has no antenna rules, so no diodes are inserted.
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The tree's root nets carry a double-spacing rule, which the router gives up
# one net at a time when it meets congestion, routing the block again each
# time. An incremental route spent over 25 minutes so, and the rule is taken
# off before routing, except on the nets that the block's clock settings keep.
if {![info exists kept_rule_nets]} {
    set kept_rule_nets {}
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set kept 0
    foreach pattern $kept_rule_nets {
        if {[string match $pattern [$net getName]]} {
            set kept 1
        }
    }
    if {!$kept} {
        $net setNonDefaultRule NULL
    }
}
pin_access
utl::teeFileBegin $reports/grt_route.txt
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
utl::teeFileEnd

# Two rounds of repair on global route parasitics, each legalized and routed
# again. Nets that the first legalization moved can come back long from the
# router (a 67 um net took 50 fF and cost 145 ps), hence the second round. A
# repeater that joins a channel's group may have to cross a macro column to
# reach a legal row.
set legal_reach {2000 520}
foreach round {1 2} {
    estimate_parasitics -global_routing
    report_corner_slacks $reports/grt_slack_before_repair_$round.txt
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $repair_buffer_percent
    repair_hold $hold_margin $repair_buffer_percent
    source flow/lib/groups.tcl

    # Only the cells that repair added or resized move. Left free,
    # legalization also moved clock buffers and flops, and the clock nets that
    # it touched were routed again with detours of up to 150 ps.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst getFirstOutput]
        set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
        if {[$inst getPlacementStatus] eq "PLACED" && ([[$inst getMaster] isSequential] || $clock_cell)} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    detailed_placement -max_displacement $legal_reach
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_$round.rpt
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

write_db $out/5_1_grt.odb

estimate_parasitics -global_routing
report_clock_arrivals $reports/grt_clock.txt
report_corner_slacks $reports/grt_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/grt_hold_paths.txt
report_design_area

# Every route stops on overflow, so the first route's table stands for the
# stage.
if {![regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} [exec cat $reports/grt_route.txt] \
        -> usage horizontal vertical overflow]} {
    error "no congestion table in the global route"
}
set summary [open $reports/grt_summary.txt w]
puts $summary "global route usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"
puts -nonewline $summary [exec cat $reports/grt_slack.txt]
close $summary
