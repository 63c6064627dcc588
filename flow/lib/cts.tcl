set input 3_place.odb
source flow/lib/open.tcl
source flow/$block/clock.tcl
source flow/lib/report_clock.tcl
set reports $out/reports
set block_db [ord::get_db_block]

# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops. Built with the gated trees instead, the sram tree spread
# over 240 ps. The sram clock pins therefore leave the clock net while the
# register tree is built, and get a tree of their own below: a tag array's
# pin directly, a data array's pin with the clock gate in front of it.
proc sram_clock_pin {iterm} {
    global sram_clock_pins
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $sram_clock_pins}]
}
set clock_net [[$block_db findBTerm clk] getNet]
set sram_pins {}
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[sram_clock_pin $iterm]} {
        $iterm disconnect
        lappend sram_pins $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated_pins [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![sram_clock_pin $load]} continue
            set load
        }]
        if {[llength $gated_pins]} {
            $iterm disconnect
            lappend sram_pins {*}$gated_pins
            foreach pin $gated_pins {
                dict set sram_gates [$pin getName] $inst
            }
        }
    }
}
puts "sram clock pins taken off the tree: [llength $sram_pins], [dict size $sram_gates] of them behind a clock gate"

# The few flops of each bank channel stretched the register tree across the
# columns, and its routed nets came out twice as slow as estimated. They are
# clocked from free-running leaves of the sram tree beside them instead.
set channel_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        $iterm disconnect
        dict lappend channel_flops [$group getName] $iterm
    }
}
puts "channel flops taken off the tree: [llength [concat {*}[dict values $channel_flops]]]"

# With two corners loaded the builder finds no master for its dummy loads
# (CTS-0118) and stops, so the tree is balanced without them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -library $clock_library \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# The builder balances the ungated registers against the gated trees with a
# chain of delay buffers, and left them about 7 ps after the mean at the fast
# corner, where the inputs, whose registers are mostly ungated, see only 20 ps
# of minimum delay. Buffers come off the end of the chain while those
# registers arrive more than chain_trim_offset after the mean of all flops.
# Taken off at a smaller offset, a buffer of about 11 ps left them further
# before the mean than they had been after it, and the gated port registers
# then missed hold on their inputs.
set chain {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    while {[string match delaybuf_* [$inst getName]]} {
        lappend chain $inst
        set loads [lsearch -all -inline -not [[[$inst getFirstOutput] getNet] getITerms] [$inst getFirstOutput]]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
    if {[llength $chain]} {
        break
    }
}
foreach inst [lreverse $chain] {
    set ungated {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[$master isSequential]} {
                dict set ungated [[$iterm getInst] getName] 1
            }
        }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set all_times {}
    set ungated_times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [sta::time_sta_ui [dict get $corners fast]]
        lappend all_times $time
        if {[dict exists $ungated [get_full_name [$pin instance]]]} {
            lappend ungated_times $time
        }
    }
    set offset [expr {[tcl::mathop::+ {*}$ungated_times] / [llength $ungated_times]
        - [tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    puts [format "ungated registers %.1f ps after the mean at the fast corner" $offset]
    if {$offset <= $chain_trim_offset} {
        break
    }
    remove_buffers [$inst getName]
}

# Sink clustering leaves a few leaves whose registers lie far apart, most of
# them along the spine edge, and their clock pins then miss the slew limit
# once routed. Such a leaf is cut, at a clear gap between its registers or
# else in the middle, until no part spans more than clock_leaf_span, and each
# further part gets a buffer like the leaf's own, fed from the same net.
proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centre {sinks} {
    set count [llength $sinks]
    return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]]
}

set span_limit [ord::microns_to_dbu $clock_leaf_span]
set leaf_splits 0
foreach net [$block_db getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2 || [tcl::mathop::+ {*}[sink_span $sinks]] <= $span_limit} {
        continue
    }

    set parts {}
    set pending [list $sinks]
    while {[llength $pending]} {
        set part [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [sink_span $part] dx dy
        if {[llength $part] < 2 || $dx + $dy <= $span_limit} {
            lappend parts $part
            continue
        }
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set part [lsort -integer -index $axis $part]
        set cut [expr {[llength $part] / 2}]
        set widest 0
        for {set i 1} {$i < [llength $part]} {incr i} {
            set gap [expr {[lindex $part $i $axis] - [lindex $part [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set widest_at $i
            }
        }
        if {$widest > $span_limit / 2} {
            set cut $widest_at
        }
        lappend pending [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
    }

    set leaf [$driver getInst]
    set feed [[$leaf findITerm A] getNet]
    lassign [centre [lindex $parts 0]] x y
    $leaf setLocation [expr {round($x)}] [expr {round($y)}]
    foreach part [lrange $parts 1 end] {
        incr leaf_splits
        set name clkbuf_split_$leaf_splits
        set buffer [odb::dbInst_create $block_db [$leaf getMaster] $name]
        set part_net [odb::dbNet_create $block_db clknet_split_$leaf_splits]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $part_net
        lassign [centre $part] x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        foreach sink $part {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $part_net
        }
    }
}
puts "clock leaves added by splitting: $leaf_splits"

# a placed clock buffer on a net of its own
proc clock_buffer {name x y input} {
    global block_db sram_clock_buffer
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set net [odb::dbNet_create $block_db ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# The sram tree is one root beside the tag arrays, a driver for each bank
# channel and one for the tags, and beside each macro's clock pins either a
# leaf buffer (tag arrays) or the clock gate of each pin (data arrays). The
# root starts on the clock net and is moved to its feed below.
set core [$block_db getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channels {}
foreach region [$block_db getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set channels [$region getName] [list [$box xMin] [$box xMax]]
}
set macros {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getName]
    dict lappend macros $macro $iterm
    set pin_x($macro) [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y($macro) [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_y([$iterm getName]) $pin_y($macro)
}
set branches {}
set channel_leaves {}
set step [ord::microns_to_dbu 1.0]
dict for {macro pins} $macros {
    set branch tags
    set x [expr {$pin_x($macro) + $step}]
    dict for {channel edges} $channels {
        lassign $edges left right
        if {$pin_x($macro) > $left - $step && $pin_x($macro) < $right + $step} {
            set branch $channel
            set x [expr {min(max($pin_x($macro), $left + $step), $right - $step)}]
        }
    }
    dict lappend branches $branch [list $macro $x $pin_y($macro)]
    if {$branch eq "tags"} {
        set root_x $x
    }
}
set root_net [clock_buffer sram_clock_root $root_x $middle_y $clock_net]
dict for {branch leaves} $branches {
    set x [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]]
    set y [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]]
    set branch_net [clock_buffer sram_clock_$branch [expr {$x / [llength $leaves]}] \
        [expr {$y / [llength $leaves]}] $root_net]
    # With sram_gate_groups above 1, a channel's gates hang in that many
    # groups along the channel, each from a driver of its own at the group's
    # centre fed from the root, and the branch driver keeps the channel flops.
    set gate_net {}
    foreach leaf $leaves {
        dict set gate_net [lindex $leaf 0] $branch_net
    }
    if {$branch ne "tags" && [info exists sram_gate_groups] && $sram_gate_groups > 1} {
        set sorted [lsort -integer -index 2 $leaves]
        set size [expr {int(ceil(double([llength $sorted]) / $sram_gate_groups))}]
        for {set group 0} {$group * $size < [llength $sorted]} {incr group} {
            set part [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set gx [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 1}]] / [llength $part]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 2}]] / [llength $part]}]
            set net [clock_buffer sram_clock_${branch}_gates_$group $gx $gy $root_net]
            foreach leaf $part {
                dict set gate_net [lindex $leaf 0] $net
            }
        }
    }
    foreach leaf $leaves {
        lassign $leaf macro x y
        set gated [lmap iterm [dict get $macros $macro] {
            if {![dict exists $sram_gates [$iterm getName]]} continue
            set iterm
        }]
        if {![llength $gated]} {
            set leaf_net [clock_buffer sram_clock_[regsub -all {[^A-Za-z0-9]+} $macro _] $x $y $branch_net]
            foreach iterm [dict get $macros $macro] {
                $iterm connect $leaf_net
            }
            continue
        }
        foreach iterm $gated {
            set gate [dict get $sram_gates [$iterm getName]]
            $gate setLocation [expr {round($x)}] [expr {round($pin_y([$iterm getName]))}]
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect [dict get $gate_net $macro]
        }
    }

    # channel flops on leaves of their own, one for each cluster along the channel
    if {![dict exists $channel_flops $branch]} {
        continue
    }
    set flops [lmap iterm [dict get $channel_flops $branch] {
        list $iterm {*}[[$iterm getInst] getLocation]
    }]
    set flops [lsort -integer -index 2 $flops]
    set parts {}
    set part {}
    foreach flop $flops {
        if {[llength $part] && [lindex $flop 2] - [lindex $part end 2] > $span_limit / 2} {
            lappend parts $part
            set part {}
        }
        lappend part $flop
    }
    lappend parts $part
    set count 0
    foreach part $parts {
        lassign [centre $part] x y
        set leaf_net [clock_buffer sram_clock_${branch}_flops_$count $x $y $branch_net]
        foreach flop $part {
            [lindex $flop 0] connect $leaf_net
        }
        dict lappend channel_leaves $branch [$block_db findInst sram_clock_${branch}_flops_$count]
        incr count
    }
    puts "channel $branch: [llength $flops] flops on $count free-running leaves"
}

set root [$block_db findInst sram_clock_root]

# The tag arrays stand beside the root of the sram tree, and their leaves
# arrived about 45 ps ahead of the data arrays. Buffers go in front of their
# branch until they arrive with the data arrays at the slow corner, less
# sram_tag_lead, which is left for the tag compare paths that start there.
proc sram_arrivals {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            set kind [expr {[string match u_tag* [get_full_name [$pin instance]]] ? "tags" : "data"}]
            dict lappend times $kind [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return [dict map {kind values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
if {![info exists sram_tag_target] && [dict exists $branches tags]} {
    set tag_branch [$block_db findInst sram_clock_tags]
    for {set count 1} {$count <= 8} {incr count} {
        set times [sram_arrivals]
        set lag [expr {[dict get $times data] - $sram_tag_lead - [dict get $times tags]}]
        puts [format "tag arrays %.1f ps ahead of the data arrays" [expr {[dict get $times data] - [dict get $times tags]}]]
        if {$lag <= 0 || ($count > 1 && $lag < ($last_lag - $lag) / 2)} {
            break
        }
        set input [$tag_branch findITerm A]
        set feed [$input getNet]
        lassign [$tag_branch getLocation] x y
        $input disconnect
        set delay_net [clock_buffer sram_tag_delay_$count $x $y $feed]
        $input connect $delay_net
        # A buffer that leaves the tags further from the data arrays than
        # before comes out again: the tag compare paths start at the tags.
        set times [sram_arrivals]
        set next_lag [expr {[dict get $times data] - $sram_tag_lead - [dict get $times tags]}]
        if {abs($next_lag) >= $lag} {
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy [$block_db findInst sram_tag_delay_$count]
            odb::dbNet_destroy $delay_net
            break
        }
        set last_lag $lag
    }
}

# The data arrays' gates hang from one branch driver in each channel, and
# the gates of the middle banks, near it, arrived 12 ps ahead of the ends.
# After route they were the block's earliest sinks, 12 ps ahead of release
# 1.4's arrays, while the late captures stay where their input budgets put
# them, so the block's spread grew by as much (run record Quadrant with gated
# array clocks). A delay buffer in front of the near gates overshot by 20 ps.
# Each channel's branch driver therefore takes the master in
# sram_branch_masters that brings the earliest data array closest to the
# tag arrays, which start the worst paths and stay where their chain put
# them. The data arrays' own paths had over 130 ps of setup slack.
proc sram_extremes {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set data {}
    set tags {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            set time [sta::time_sta_ui [dict get $corners slow]]
            if {[string match u_tag* [get_full_name [$pin instance]]]} {
                lappend tags $time
            } else {
                lappend data $time
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$data] [expr {[tcl::mathop::+ {*}$tags] / [llength $tags]}]]
}
if {![info exists sram_tag_target] && [info exists sram_branch_masters] && [dict exists $branches tags]} {
    set data_branches {}
    dict for {branch leaves} $branches {
        if {$branch ne "tags"} {
            set groups [$block_db findInst sram_clock_${branch}_gates_0]
            if {$groups ne "NULL"} {
                for {set group 0} {[set inst [$block_db findInst sram_clock_${branch}_gates_$group]] ne "NULL"} {incr group} {
                    lappend data_branches $inst
                }
            } else {
                lappend data_branches [$block_db findInst sram_clock_$branch]
            }
        }
    }
    set first [[[lindex $data_branches 0] getMaster] getName]
    lassign [sram_extremes] data_min tags_mean
    set best $first
    set best_error [expr {abs($data_min - $tags_mean)}]
    puts [format "data arrays from %.1f ps, tag arrays at %.1f ps, branch drivers %s" $data_min $tags_mean $first]
    foreach master $sram_branch_masters {
        if {$master eq $first} {
            continue
        }
        foreach buffer $data_branches {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [sram_extremes] data_min tags_mean
        puts [format "data arrays from %.1f ps, tag arrays at %.1f ps, branch drivers %s" $data_min $tags_mean $master]
        if {abs($data_min - $tags_mean) < $best_error} {
            set best $master
            set best_error [expr {abs($data_min - $tags_mean)}]
        }
    }
    foreach buffer $data_branches {
        $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    lassign [sram_extremes] data_min tags_mean
    puts [format "branch drivers %s: data arrays from %.1f ps, tag arrays at %.1f ps" $best $data_min $tags_mean]
}

# With sram_tag_target set to earliest_data, the order is the other way
# round. The data arrays' drivers take the master in sram_branch_masters that
# gives the data arrays the earliest mean arrival, and the tag arrays are then
# brought to the earliest data array: first by whole delay buffers in front of
# their branch, as long as they stay ahead of it, and then by the master of
# their leaf buffers from sram_tag_leaf_masters. The arrays then arrive
# together, and as early as their gates allow.
proc sram_stats {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set data {}
    set tags {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            set time [sta::time_sta_ui [dict get $corners slow]]
            if {[string match u_tag* [get_full_name [$pin instance]]]} {
                lappend tags $time
            } else {
                lappend data $time
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$data] [expr {[tcl::mathop::+ {*}$data] / [llength $data]}] \
        [tcl::mathfunc::max {*}$data] [expr {[tcl::mathop::+ {*}$tags] / [llength $tags]}]]
}
if {[info exists sram_tag_target] && [dict exists $branches tags]} {
    if {$sram_tag_target ne "earliest_data"} {
        error "sram_tag_target '$sram_tag_target': only earliest_data is known"
    }
    set data_branches {}
    dict for {branch leaves} $branches {
        if {$branch ne "tags"} {
            if {[$block_db findInst sram_clock_${branch}_gates_0] ne "NULL"} {
                for {set group 0} {[set inst [$block_db findInst sram_clock_${branch}_gates_$group]] ne "NULL"} {incr group} {
                    lappend data_branches $inst
                }
            } else {
                lappend data_branches [$block_db findInst sram_clock_$branch]
            }
        }
    }
    set best ""
    foreach master $sram_branch_masters {
        foreach buffer $data_branches {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [sram_stats] data_min data_mean data_max tags_mean
        puts [format "data arrays %.1f to %.1f ps, mean %.1f ps, branch drivers %s" $data_min $data_max $data_mean $master]
        if {$best eq "" || $data_mean < $best_mean} {
            set best $master
            set best_mean $data_mean
        }
    }
    foreach buffer $data_branches {
        $buffer swapMaster [[ord::get_db] findMaster $best]
    }

    set tag_branch [$block_db findInst sram_clock_tags]
    set tag_leaves [lmap leaf [dict get $branches tags] {
        $block_db findInst sram_clock_[regsub -all {[^A-Za-z0-9]+} [lindex $leaf 0] _]
    }]
    lassign [sram_stats] data_min data_mean data_max tags_mean
    set count 0
    while {$count < 8} {
        set input [$tag_branch findITerm A]
        set feed [$input getNet]
        lassign [$tag_branch getLocation] x y
        $input disconnect
        set delay_net [clock_buffer sram_tag_delay_[incr count] $x $y $feed]
        $input connect $delay_net
        lassign [sram_stats] data_min data_mean data_max next_tags
        if {$next_tags > $data_min} {
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy [$block_db findInst sram_tag_delay_$count]
            odb::dbNet_destroy $delay_net
            incr count -1
            break
        }
        set tags_mean $next_tags
    }
    set leaf_master [[[lindex $tag_leaves 0] getMaster] getName]
    set best_error [expr {abs($data_min - $tags_mean)}]
    foreach master $sram_tag_leaf_masters {
        foreach leaf $tag_leaves {
            $leaf swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [sram_stats] data_min data_mean data_max tags_mean
        puts [format "tag arrays at %.1f ps with %d delay buffers and leaves %s" $tags_mean $count $master]
        if {abs($data_min - $tags_mean) < $best_error} {
            set leaf_master $master
            set best_error [expr {abs($data_min - $tags_mean)}]
        }
    }
    foreach leaf $tag_leaves {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
    }
    lassign [sram_stats] data_min data_mean data_max tags_mean
    puts [format "branch drivers %s: data arrays %.1f to %.1f ps, mean %.1f ps; tag arrays at %.1f ps with %d delay buffers and leaves %s" \
        $best $data_min $data_max $data_mean $tags_mean $count $leaf_master]
}

# nets of the ungated tree, each with the net that feeds it
set parent_of [dict create [$clock_net getName] ""]
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $root} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set output [[$iterm getInst] getFirstOutput]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                dict set parent_of [[$output getNet] getName] [$net getName]
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
        lappend leaves [list [$net getName] {*}[[$driver getInst] getLocation]]
    }
}

# The root is fed from the net, on the path to the leaf nearest to it, that
# brings the srams closest to sram_lead ahead of the mean arrival of the flops
# at the slow corner.
lassign [$root getLocation] x y
set nearest ""
foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
    }
}
set feeds {}
for {set net $nearest} {$net ne ""} {set net [dict get $parent_of $net]} {
    set feeds [linsert $feeds 0 $net]
}

proc slow_arrival {net_name} {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
}
# With sram_root_masters, the root's master is chosen with the feed: each
# master in the list is tried, and the pair that brings the srams closest to
# sram_lead is kept. The feeds lie a whole buffer apart (about 33 ps); the
# masters give the steps between.
proc sram_flop_means {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set flop_times {}
    set sram_times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            lappend sram_times [sta::time_sta_ui [dict get $corners slow]]
        } else {
            lappend flop_times [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}] \
        [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]]
}
set root_masters [list [[$root getMaster] getName]]
if {[info exists sram_root_masters]} {
    set root_masters $sram_root_masters
}
set best_error ""
foreach master $root_masters {
    $root swapMaster [[ord::get_db] findMaster $master]
    lassign [sram_flop_means] flop_mean sram_mean
    foreach net $feeds {
        set offset [expr {$net eq [lindex $feeds 0] ? 0.0 : [slow_arrival $net]}]
        set error [expr {abs($offset + $sram_mean + $sram_lead - $flop_mean)}]
        if {[llength $root_masters] > 1} {
            puts [format "root %s fed from %s: srams %.1f ps ahead of the flops" $master $net \
                [expr {$flop_mean - $sram_mean - $offset}]]
        }
        if {$best_error eq "" || $error < $best_error} {
            set feed $net
            set root_master $master
            set best_error $error
            set best_means [list $flop_mean $sram_mean]
        }
    }
}
$root swapMaster [[ord::get_db] findMaster $root_master]
lassign $best_means flop_mean sram_mean
puts [format "sram tree %.1f ps below the clock pin, flops %.1f ps; root %s fed from %s" $sram_mean $flop_mean $root_master $feed]
[$root findITerm A] disconnect
[$root findITerm A] connect [$block_db findNet $feed]
global_connect

# The channel flops' leaves hang from their branch and arrived 60 ps ahead of
# the mean flop, beyond the port register skew, where the array clock pins
# arrive later behind their gates. A buffer goes in front of a channel's
# leaves as long as it brings the channel's flops closer to the mean flop
# arrival at the slow corner.
proc slow_means {channel_pins} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set flop_times {}
    set channel_times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
            continue
        }
        set time [sta::time_sta_ui [dict get $corners slow]]
        lappend flop_times $time
        if {[sta::sta_to_db_pin $pin] in $channel_pins} {
            lappend channel_times $time
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}] \
        [expr {[tcl::mathop::+ {*}$channel_times] / [llength $channel_times]}]]
}
dict for {branch leaves} $channel_leaves {
    set pins [dict get $channel_flops $branch]
    lassign [slow_means $pins] flop_mean channel_mean
    set lag [expr {$flop_mean - $channel_mean}]
    for {set count 1} {$count <= 8 && $lag > 0} {incr count} {
        set feed [[[lindex $leaves 0] findITerm A] getNet]
        lassign [[lindex $leaves 0] getLocation] x y
        set delay_net [clock_buffer sram_clock_${branch}_flops_delay_$count $x $y $feed]
        foreach leaf $leaves {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $delay_net
        }
        lassign [slow_means $pins] flop_mean channel_mean
        set next_lag [expr {$flop_mean - $channel_mean}]
        if {abs($next_lag) >= $lag} {
            foreach leaf $leaves {
                [$leaf findITerm A] disconnect
                [$leaf findITerm A] connect $feed
            }
            set buffer [$block_db findInst sram_clock_${branch}_flops_delay_$count]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            lassign [slow_means $pins] flop_mean channel_mean
            break
        }
        set lag $next_lag
    }
    puts [format "channel %s flops %.1f ps ahead of the mean flop at the slow corner, %d delay buffers" \
        $branch [expr {$flop_mean - $channel_mean}] [expr {$count - 1}]]
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# Inputs whose budget leaves the block little more than its port buffer and
# a gate. The tree may clock a register or clock gate that captures one well
# ahead of the reference register from which the budget counts, and such a
# path cannot be repaired. Each such capture gets clock buffers of its own in
# front of its clock pin, one at a time, while its setup slack at the slow
# corner, estimated from placement, is under late_capture_slack. A buffer
# that would put a register, or the latest register below a clock gate, more
# than late_capture_window after the mean clock arrival of the block's
# registers at the slow corner is taken out again: a port register has to
# stay near that mean, and the block's skew counts against the 100 ps across
# both levels.
# latest clock arrival at the slow corner over some registers' clock pins
proc latest_slow_arrival {iterms} {
    set latest ""
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[sta::sta_to_db_pin $pin] in $iterms} {
            set time [sta::time_sta_ui [dict get $corners slow]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    if {$latest eq ""} {
        error "no clock arrival at [llength $iterms] register clock pins"
    }
    return $latest
}
# clock pins of the registers that a clock gate's output reaches through buffers
proc gated_clock_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[$master isSequential]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
if {[info exists tight_input_ports]} {
    estimate_parasitics -placement
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} {
            lappend times [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "register clock arrivals at the slow corner: mean %.1f ps, latest %.1f ps" \
        $mean [tcl::mathfunc::max {*}$times]]
    foreach name $tight_input_ports {
        set captures {}
        foreach end [find_timing_paths -from [get_ports $name] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1] {
            set pin [$end pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isSequential]} {
                dict set captures [get_full_name [$pin instance]] [list $inst $pin]
            }
        }
        if {![dict size $captures]} {
            error "$name: no register or clock gate captures it"
        }
        dict for {capture found} $captures {
            lassign $found inst data_pin
            set clock_pin [$inst findITerm CLK]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set watched [gated_clock_pins $inst]
            } else {
                set watched [list $clock_pin]
            }
            set count 0
            while {1} {
                set paths [find_timing_paths -to $data_pin -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} {
                    error "$name: no timed path to [get_full_name $data_pin]"
                }
                set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
                if {$slack >= $late_capture_slack || $count >= 4} {
                    break
                }
                set feed [$clock_pin getNet]
                lassign [$inst getLocation] x y
                set buffer_name late_capture_[regsub -all {[^A-Za-z0-9]+} $capture _]_$count
                $clock_pin disconnect
                $clock_pin connect [clock_buffer $buffer_name $x $y $feed]
                estimate_parasitics -placement
                set latest [latest_slow_arrival $watched]
                if {$latest > $mean + $late_capture_window} {
                    set buffer [$block_db findInst $buffer_name]
                    set buffer_net [[$buffer findITerm Y] getNet]
                    $clock_pin disconnect
                    $clock_pin connect $feed
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $buffer_net
                    estimate_parasitics -placement
                    break
                }
                incr count
            }
            set paths [find_timing_paths -to $data_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            set latest [latest_slow_arrival $watched]
            puts [format "%s: %s, %d clock buffers in front, %d registers clocked by %.1f ps, setup slack %.1f ps" \
                $name $capture $count [llength $watched] $latest $slack]
        }
    }
}

# A buffer that joins a channel's group may have to cross a macro column to
# reach a legal row.
set legal_reach {2000 520}
source flow/lib/groups.tcl
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock_before_repair.txt
report_corner_slacks $reports/cts_slack_before_repair.txt

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $repair_buffer_percent
repair_hold $hold_margin $repair_buffer_percent

source flow/lib/groups.tcl
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
global_connect
set cells_legal 1
source flow/lib/checks.tcl

write_db $out/4_cts.odb

estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock.txt
report_corner_slacks $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_design_area
