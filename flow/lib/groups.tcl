# Repair adds buffers without a placement group. A buffer or inverter that is
# not yet placed, or that sits inside a group's region, joins the group when
# everything it drives belongs to it or is a macro beside its region, or when it
# repeats a signal that a member drives out of the region. Buffer trees grow
# from the loads back, so the pass repeats until nothing joins. A repeater
# outside the region stays where repair put it.
set block_db [ord::get_db_block]
set group_of_macro {}
set group_by_name {}
foreach group [$block_db getGroups] {
    dict set group_by_name [$group getName] $group
    set region [$group getRegion]
    foreach box [$region getBoundaries] {
        foreach inst [$block_db getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set macro [$inst getBBox]
            if {[$macro xMax] >= [$box xMin] && [$macro xMin] <= [$box xMax]
                && [$macro yMax] >= [$box yMin] && [$macro yMin] <= [$box yMax]} {
                dict set group_of_macro [$inst getName] $group
            }
        }
    }
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block_db getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getBTermCount] > 0} {
            continue
        }
        set groups {}
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {[$load_inst getGroup] ne "NULL"} {
                lappend groups [[$load_inst getGroup] getName]
            } elseif {[dict exists $group_of_macro [$load_inst getName]]} {
                lappend groups [[dict get $group_of_macro [$load_inst getName]] getName]
            } else {
                lappend groups ""
            }
        }
        set groups [lsort -unique $groups]
        set candidates {}
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            lappend candidates [dict get $group_by_name [lindex $groups 0]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [[$driver getInst] getGroup] ne "NULL"} {
                    lappend candidates [[$driver getInst] getGroup]
                }
            }
        }

        lassign [$inst getLocation] x y
        foreach group $candidates {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            if {![$inst isPlaced] || ($x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax])} {
                $group addInst $inst
                incr joined
                set changed 1
                break
            }
        }
    }
}
puts "cells joined to placement groups: $joined"
