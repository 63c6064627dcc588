set block_db [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block_db getCoreArea]

set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc port_x {port} {
    set box [$port getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# a port buffer starts just inside the core beside its pin
proc add_buffer {name from to port} {
    global block_db port_buffer core
    set buffer [odb::dbInst_create $block_db $port_buffer $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set chains [open $out/reports/scan_chains.txt w]
dict for {clock ports} $scan_chains {

    # the clock's scan flops in bands of equal count from the bottom, one chain each
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    if {$count < [llength $ports]} {
        error "$count scan flops on $clock for [llength $ports] chains"
    }

    set band_index 0
    foreach chain $ports {
        set first [expr {$band_index * $count / [llength $ports]}]
        incr band_index
        set band [lrange $flops $first [expr {$band_index * $count / [llength $ports] - 1}]]

        # A chain whose ports share a side runs out along the lower half of its
        # band and back along the upper half; one whose ports face each other
        # crosses the band once, from its input to its output.
        set in_x [port_x [$block_db findBTerm "scan_in\[$chain\]"]]
        set out_x [port_x [$block_db findBTerm "scan_out\[$chain\]"]]
        set from_east [expr {$in_x > $core_middle}]
        set away [expr {$from_east ? "-decreasing" : "-increasing"}]
        set back [expr {$from_east ? "-increasing" : "-decreasing"}]
        if {$from_east == ($out_x > $core_middle)} {
            set half [expr {[llength $band] / 2}]
            set order [concat \
                [lsort -integer $away -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                [lsort -integer $back -index 1 [lrange $band $half end]]]
        } else {
            set order [lsort -integer $away -index 1 $band]
        }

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
            add_buffer "scan_in_buffer_$chain" $previous $next $port
            set previous $next
        } else {
            set previous [[$port_load findITerm Y] getNet]
        }

        puts $chains "chain $chain on $clock, scan_in\[$chain\] to scan_out\[$chain\], length [llength $order]"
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
            add_buffer "scan_out_buffer_$chain" $previous $port_net $port
        }
    }
}

# SDFH has only QN, so every stage inverts: a chain of odd length returns its
# input inverted.
puts $chains "every stage inverts"
close $chains
