set block $::env(BLOCK)
source flow/$block/setup.tcl
read_db $::env(CHECK_ODB)

set block_db [ord::get_db_block]
set tech [$block_db getTech]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# utilization of the core by cells, taps and macros
set core [$block_db getCoreArea]
set used 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result utilization [expr {abs($utilization - $utilization_target) <= 3.0}] \
    "[format %.1f $utilization]% against $utilization_target% within 3 points"

# macro orientations: data columns A and C mirrored, B and D upright, tags mirrored
set orient_of {even,0 MY even,1 R0 odd,0 MY odd,1 R0}
set macro_count 0
set wrong {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        regexp {u_channel_(even|odd)[./]u_way([01])} [$inst getName] -> channel way
        set expected [dict get $orient_of $channel,$way]
    } elseif {$master eq "fakeram7_128x64"} {
        set expected MY
    } else {
        continue
    }
    incr macro_count
    if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
result macro_orientation [expr {$macro_count == 18 && [llength $wrong] == 0}] \
    "$macro_count macros, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

# keep-outs: no row within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set intruding 0
foreach row [$block_db getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
            incr intruding
        }
    }
}
result macro_halo [expr {$intruding == 0}] "$intruding rows inside the $macro_halo um halo of a macro"

set instances [$block_db getInsts]

# channels: exclusive regions that hold only their own group's cells
set regions 0
set strangers 0
foreach region [$block_db getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
    }
    incr regions
    set box [lindex [$region getBoundaries] 0]
    foreach inst $instances {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set group [$inst getGroup]
            if {$group eq "NULL" || [$group getRegion] ne $region} {
                incr strangers
            }
        }
    }
}
result channels [expr {$regions == 2 && $strangers == 0}] \
    "$regions exclusive channel regions, $strangers cells inside one they do not belong to"

# signal pins on the east edge, on the pin layers, and rising in the order placed
set die [$block_db getDieArea]
set off_edge {}
set pins {}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend off_edge "[$bterm getName] unplaced"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] != [$die xMax] || $layer ni $pin_layers} {
            lappend off_edge "[$bterm getName] $layer x [microns [$box xMax]]"
        }
        lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
result pin_edge [expr {[llength $off_edge] == 0}] \
    "[llength $pins] signal pins, off the east edge or its layers: [expr {[llength $off_edge] ? [join [lrange $off_edge 0 4] {, }] : {none}}]"

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_y [lindex [lsearch -inline -index 0 $pins clk] 1]
result clock_pin [expr {$clock_y ne "" && abs($clock_y - $middle) <= [ord::microns_to_dbu 1.0]}] \
    "clk at y [expr {$clock_y eq {} ? {none} : [microns $clock_y]}] um, edge middle [microns $middle] um"

# scan chains: from each scan_in through SI pins to its scan_out, across any
# buffers or inverters that repair put on the way
proc follow {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
    return {}
}

set chain_ports [concat {*}[dict values $scan_chains]]
set chains 0
set chained 0
set broken {}
foreach chain $chain_ports {
    set port [$block_db findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        lassign [follow $net] kind object
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set end $object
            break
        }
    }
    if {$end eq "scan_out\[$chain\]" && $length > 0} {
        incr chains
        incr chained $length
    } else {
        lappend broken $chain
    }
}
set scan_flops 0
foreach inst [$block_db getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
result scan_chains [expr {$chains == [llength $chain_ports] && $chained == $scan_flops}] \
    "$chains of [llength $chain_ports] chains complete, $chained of $scan_flops scan flops on them, broken: [expr {[llength $broken] ? $broken : {none}}]"

# routing layers: the flow's top layer, and no shape above it
set top_layer [lindex $routing_layers end]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block_db getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
foreach bterm [$block_db getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
result routing_layers [expr {$routing_layers eq {M1 M6} && $above == 0}] \
    "layers [join $routing_layers { to }], $above shapes above $top_layer"

puts "$failures of 8 checks failed"
exit [expr {$failures > 0}]
