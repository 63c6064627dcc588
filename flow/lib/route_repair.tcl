set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
source flow/lib/open.tcl
source flow/$block/clock.tcl
source flow/lib/report_clock.tcl
set repaired_db $::env(REPAIR_OUTPUT)
set reports $out/reports/[file rootname $repaired_db]
file mkdir $reports
file delete $reports/repair_drc.rpt
set block_db [ord::get_db_block]
set_propagated_clock [all_clocks]

# routed parasitics, extracted in a session of their own
foreach corner {slow fast} {
    read_spef -corner $corner $out/[file rootname $input].spef
}
report_corner_slacks $reports/repair_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical_before.txt

# cells and connections before repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set masters {}
foreach inst [$block_db getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block_db getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $repair_buffer_percent
repair_hold $hold_margin $repair_buffer_percent
source flow/lib/groups.tcl

# Only new and resized cells are legalized. The rest are held, so that their
# wires stay valid.
set changed {}
set held {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "cells added or resized by repair: [dict size $changed]"

# A buffer that joins a channel's group may have to cross a macro column to
# reach a legal row.
detailed_placement -max_displacement {2000 520}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or that reaches a new or resized cell, is
# routed again.
set rerouted 0
foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
if {[dict size $changed] || $rerouted} {
    detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
}

set violations 0
if {[file exists $reports/repair_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/repair_drc.rpt]]
}
if {![design_is_routed]} {
    error "the block has unrouted nets"
}
check_placement -verbose
global_connect
write_db $out/$repaired_db

set summary [open $reports/repair_summary.txt w]
puts $summary "cells added or resized [dict size $changed], nets routed again $rerouted, detailed route violations $violations"
puts -nonewline $summary [exec cat $reports/repair_slack_before.txt]
close $summary
