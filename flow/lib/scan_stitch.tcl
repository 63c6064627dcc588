set block_db [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set edge_x [expr {[[$block_db getCoreArea] xMax] - [ord::microns_to_dbu 2]}]

proc port_y {port} {
    set box [$port getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc add_buffer {name from to y} {
    global block_db port_buffer edge_x
    set buffer [odb::dbInst_create $block_db $port_buffer $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $edge_x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# scan flops in bands of equal count from the bottom, one chain each
set flops {}
foreach inst [$block_db getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "$count scan flops for $scan_chains chains"
}

set chains [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]

    # Each chain runs west along the lower half of its band and back east along
    # the upper half, so that both ends are near its pins on the east edge.
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -index 1 [lrange $band $half end]]]

    # chain input behind its port buffer
    set port [$block_db findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    set port_load ""
    foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set port_load [$iterm getInst]
        }
    }
    if {$port_load eq ""} {
        set next [odb::dbNet_create $block_db "scan_in_$chain"]
        add_buffer "scan_in_buffer_$chain" $previous $next [port_y $port]
        set previous $next
    } else {
        set previous [[$port_load findITerm Y] getNet]
    }

    puts $chains "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block_db "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $chains "  [$inst getName]"
    }

    # The rtl ties scan_out low; its tie cell gives way to the last flop.
    set port [$block_db findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input_pin [[$driver getInst] findITerm A]
        set tie_net [$input_pin getNet]
        $input_pin disconnect
        $input_pin connect $previous
        if {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
            odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        if {$driver ne "NULL"} {
            if {[$port_net getITermCount] != 1} {
                error "scan_out\[$chain\] shares its driver with other loads"
            }
            odb::dbInst_destroy [$driver getInst]
        }
        add_buffer "scan_out_buffer_$chain" $previous $port_net [port_y $port]
    }
}

# SDFH has only QN, so every stage inverts: a chain of odd length returns its
# input inverted.
puts $chains "every stage inverts"
close $chains
