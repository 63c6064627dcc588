set input 3_place.odb
source flow/lib/open.tcl
source flow/$block/clock.tcl
source flow/lib/report_clock.tcl
set reports $out/reports
file mkdir $reports
set block_db [ord::get_db_block]
set micron [$block_db getDbUnitsPerMicron]
set clock_net [[$block_db findBTerm clk] getNet]

# spine, channel and top strip between the quadrants
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set quads {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "l1d_quad"} {
        lappend quads $inst
    }
}
set middle_x [expr {[$die xMax] / 2}]
set middle_y [expr {[$die yMax] / 2}]
set spine_left [tcl::mathfunc::max {*}[lmap inst $quads {
    expr {[[$inst getBBox] xMax] < $middle_x ? [[$inst getBBox] xMax] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap inst $quads {
    expr {[[$inst getBBox] xMin] > $middle_x ? [[$inst getBBox] xMin] : [$die xMax]}}]]
set channel_bottom [tcl::mathfunc::max {*}[lmap inst $quads {
    expr {[[$inst getBBox] yMax] < $middle_y ? [[$inst getBBox] yMax] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap inst $quads {
    expr {[[$inst getBBox] yMin] > $middle_y ? [[$inst getBBox] yMin] : [$die yMax]}}]]
set spine_x [expr {($spine_left + $spine_right) / 2}]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set quad_top [tcl::mathfunc::max {*}[lmap inst $quads {[$inst getBBox] yMax}]]
set strip_y [expr {($quad_top + [$core yMax]) / 2}]

# Long nets get repeaters before the tree, placed along each net's own route:
# from the driver into the spine, along it and across to the far loads, which
# are those in the other quadrant row, or else those over half a reach from
# the driver. At 175 um a stage stays near 220 ps at the slow corner, since a
# scan input that ran 219 um reached 349 ps. A repeater slides along its route,
# within the reach, away from the others, because a whole bus of them at one
# point left a register pin there without access in routing.
set repeater_cell BUFx6f_ASAP7_75t_L
set repeater_reach 175.0
set repeater_fanout 32
set repeater_crowd 6
set crowd_radius 5.0
set spine_low [expr {double($spine_left) / $micron + 2}]
set spine_high [expr {double($spine_right) / $micron - 2}]
set channel_line [expr {double($channel_y) / $micron}]

proc route_length {route} {
    set length 0.0
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}
proc route_point {route distance} {
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg && $leg > 0} {
            set part [expr {$distance / $leg}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $route end]
}
proc crowd {point points} {
    global crowd_radius
    lassign $point x y
    set count 0
    foreach other $points {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $crowd_radius} {
            incr count
        }
    }
    return $count
}
proc microns {iterm} {
    global micron
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

set clock_nets [list $clock_net [[$block_db findBTerm hclk] getNet]]
set repeater_points {}
set repeaters {}
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $net in $clock_nets} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set driver ""
            break
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength $loads] == 0
        || [llength $loads] > $repeater_fanout} {
        continue
    }

    lassign [microns $driver] start_x start_y
    set driver_row [expr {$start_y > $channel_line}]
    set far {}
    foreach iterm $loads {
        if {([lindex [microns $iterm] 1] > $channel_line) != $driver_row} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        foreach iterm $loads {
            lassign [microns $iterm] x y
            if {abs($x - $start_x) + abs($y - $start_y) > $repeater_reach / 2} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set far_xs [lmap iterm $far {lindex [microns $iterm] 0}]
    set far_ys [lmap iterm $far {lindex [microns $iterm] 1}]
    set end_x [expr {[tcl::mathop::+ {*}$far_xs] / [llength $far]}]
    set end_y [expr {[tcl::mathop::+ {*}$far_ys] / [llength $far]}]
    set route [list [list $start_x $start_y] \
        [list [expr {min(max($start_x, $spine_low), $spine_high)}] $start_y] \
        [list [expr {min(max($end_x, $spine_low), $spine_high)}] $end_y] \
        [list $end_x $end_y]]
    set length [expr {[route_length $route]
        + ([tcl::mathfunc::max {*}$far_xs] - [tcl::mathfunc::min {*}$far_xs]) / 2}]
    if {$length <= $repeater_reach} {
        continue
    }

    # chain of repeaters, each at its step or as near to it as the crowd allows
    set count [expr {int(ceil($length / $repeater_reach)) - 1}]
    set step [expr {$length / ($count + 1)}]
    set slide [expr {min($repeater_reach - $step, $step / 4)}]
    set feed $net
    for {set stage 1} {$stage <= $count} {incr stage} {
        set best ""
        for {set offset 0.0} {$offset <= $slide} {set offset [expr {$offset + 1.0}]} {
            foreach sign {1 -1} {
                set point [route_point $route [expr {$stage * $step + $sign * $offset}]]
                set crowding [crowd $point $repeater_points]
                if {$best eq "" || $crowding < $best_crowding} {
                    set best $point
                    set best_crowding $crowding
                }
            }
            if {$best_crowding < $repeater_crowd} {
                break
            }
        }
        lappend repeater_points $best
        set name spine_repeater_[expr {[llength $repeater_points]}]
        set repeater [odb::dbInst_create $block_db [[ord::get_db] findMaster $repeater_cell] $name]
        set output [odb::dbNet_create $block_db ${name}_net]
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $output
        lassign $best x y
        $repeater setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set feed $output
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $feed
    }
}
global_connect
source flow/lib/groups.tcl
detailed_placement

# crowding and displacement after legalization
set moved 0.0
set placed_points {}
foreach repeater $repeaters point $repeater_points {
    set point_now [microns [$repeater findITerm Y]]
    set moved [expr {max($moved, abs([lindex $point_now 0] - [lindex $point 0]) + abs([lindex $point_now 1] - [lindex $point 1]))}]
    lappend placed_points $point_now
}
set most 0
foreach point $placed_points {
    set most [expr {max($most, [crowd $point $placed_points])}]
}
puts [format "spine repeaters: %d, at most %d within %.0f um of one, moved at most %.1f um by legalization" \
    [llength $repeaters] $most $crowd_radius $moved]

# Every sink leaves the clock net and joins a group of its row, above or
# below the channel: the quadrant clock pins, the plain registers, the narrow
# clock gates, and each wide gate alone. A wide gate has a tree below it, whose
# depth varies from gate to gate.
set wide_gate_registers 100
set wide_gates 0
set groups {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set inst [$iterm getInst]
    set row [expr {[lindex [$inst getLocation] 1] > $channel_y ? "upper" : "lower"}]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind quads
    } elseif {[string match ICG* [$master getName]]} {
        set kind narrow_gates
        if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $wide_gate_registers} {
            set kind gate_[incr wide_gates]
        }
    } else {
        set kind registers
    }
    dict lappend groups "$row $kind" $iterm
    $iterm disconnect
}
foreach row {upper lower} {
    if {![dict exists $groups "$row quads"] || [llength [dict get $groups "$row quads"]] != 2} {
        error "clock: the $row row does not have two quadrant clock pins"
    }
}
dict for {group iterms} $groups {
    puts "$group: [llength $iterms]"
}

# a placed buffer on a clock net of its own
proc clock_buffer {name master x y input} {
    set block_db [ord::get_db_block]
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block_db ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# The trunk runs from the corner pin left along the top strip and down the
# spine to the channel, with a repeater at most trunk_reach apart. From the
# channel it splits up and down to a tap level with each row's quadrant clock
# pins, so both rows see the same trunk.
set pin_box [[$block_db findBTerm clk] getBBox]
set start_x [expr {[$pin_box xMin] - 4 * $micron}]
set run [expr {$start_x - $spine_x}]
set length [expr {$run + $strip_y - $channel_y}]
set stages [expr {int(ceil(double($length) / ($trunk_reach * $micron)))}]
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $run} {
        set net [clock_buffer clock_trunk_$stage $trunk_buffer [expr {$start_x - $distance}] $strip_y $net]
    } else {
        set net [clock_buffer clock_trunk_$stage $trunk_buffer $spine_x [expr {$strip_y - $distance + $run}] $net]
    }
}
set trunk_end $net

# Row taps level with the quadrant clock pins, one for the quadrants and one
# for the spine's groups of the row. With one tap for both, the quadrants of
# the upper row were clocked 10 to 12 ps after those of the lower row (flat
# timing of release 1.1 at SS), since each row's tap drove the spine groups
# of its own row as well, and these differ from row to row.
set row_net {}
set quad_row_net {}
foreach row {upper lower} {
    set box [[lindex [dict get $groups "$row quads"] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set row_net $row [clock_buffer clock_trunk_$row $trunk_buffer $spine_x $pin_y $trunk_end]
    dict set quad_row_net $row [clock_buffer clock_trunk_${row}_quads $trunk_buffer $spine_x $pin_y $trunk_end]
}

# Each group hangs on a tap at its centre, fed from its row's tap through a
# chain of delay buffers, empty at first and tuned once the trees exist.
set taps {}
set chains {}
dict for {group iterms} $groups {
    lassign $group row kind
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set name clock_tap_${row}_$kind
    set feed [dict get [expr {$kind eq "quads" ? $quad_row_net : $row_net}] $row]
    set net [clock_buffer $name $tap_buffer [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}] $feed]
    foreach iterm $iterms {
        $iterm connect $net
    }
    dict set taps $group [$block_db findInst $name]
    dict set chains $group {}
}

# one delay buffer more at the head of a group's chain, or one fewer
set delay_count 0
proc lengthen_chain {group} {
    global chains taps delay_buffer delay_count block_db
    set head [lindex [concat [dict get $chains $group] [list [dict get $taps $group]]] 0]
    lassign [$head getLocation] x y
    incr delay_count
    set name clock_delay_$delay_count
    set feed [[$head findITerm A] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [clock_buffer $name $delay_buffer $x $y $feed]
    dict set chains $group [linsert [dict get $chains $group] 0 [$block_db findInst $name]]
}
proc shorten_chain {group} {
    global chains
    set head [lindex [dict get $chains $group] 0]
    set feed [[$head findITerm A] getNet]
    set net [[$head findITerm Y] getNet]
    set next [lindex [lsearch -all -inline -not [$net getITerms] [$head findITerm Y]] 0]
    $next disconnect
    $next connect $feed
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
    dict set chains $group [lrange [dict get $chains $group] 1 end]
}

# Trees below the register taps, the clock gates' outputs and hclk. The gates
# hang on their taps directly.
set tree_nets [list [[[$block_db findBTerm hclk] getNet] getName]]
dict for {group tap} $taps {
    if {[lindex $group 1] eq "registers"} {
        lappend tree_nets [[[$tap findITerm Y] getNet] getName]
    }
}
foreach inst [$block_db getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -library $clock_library -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# The tree builder left leaf nets of up to 118 um out to a few outlying
# registers, whose clock pins then saw 133 ps of slew at the typical corner
# (60 allowed). Sinks farther than clock_wire_length from their leaf buffer
# get a buffer of their own beside them, fed from the leaf buffer's input so
# that they keep their latency. Only registers and macro clock pins count as
# such sinks, not the tree's own buffers: in the fourth release run of
# release 1.5 a buffer so added, placed beside its registers, stood far from
# the driver of the net it was fed from, which then took a buffer for it in
# turn; u_response.track_replay hung behind four of them in series
# (clock_far_6, 5, 4 and 1), and none of the four could be measured against
# a leaf, as each feeds only the next.
set far_count 0
foreach net [$block_db getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {[$iterm getIoType] eq "INPUT"
                && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]
                && abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $clock_wire_length * $micron} {
            lappend far $iterm
            incr x $sink_x
            incr y $sink_y
        }
    }
    if {[llength $far]} {
        set feed [[[$driver getInst] findITerm A] getNet]
        set far_net [clock_buffer clock_far_[incr far_count] [lindex $clock_buffers 0] \
            [expr {$x / [llength $far]}] [expr {$y / [llength $far]}] $feed]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        dict set far_buffers clock_far_$far_count [list $net $far_net $leaf_x $leaf_y]
    }
}
puts "buffers for outlying clock sinks: $far_count"

# Placed beside its sinks, such a buffer took the whole wire from the leaf's
# feed on its input, and its sinks were clocked 15 to 30 ps after the rest of
# the leaf at the slow corner; they were the top's latest registers and set
# the latest sink of the skew across both levels. Moving the buffer along
# the wire gained at most 5 ps at the placement estimate, so each buffer is
# tried on the leaf's feed and on the net that feeds the leaf's feed, beside
# its sinks, halfway along and beside the leaf buffer, and keeps the choice
# whose sinks' mean arrival comes closest to that of the leaf's own
# registers at the slow corner, as long as the slew at its sinks there stays
# under far_sink_slew.
proc register_arrivals {nets} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getName] in $nets} {
            dict lappend times [$net getName] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $times
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
# worst rising slew at a net's input pins, in ps, over the corners
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}
if {[info exists far_buffers] && [info exists far_sink_slew]} {
    set nets {}
    set far_setups {}
    # A buffer whose leaf net keeps no register of its own, since every
    # register of the leaf was moved to the buffer, is set against the
    # registers below the leaf's feed, through the tree's buffers other than
    # those for outlying sinks, so that it is measured as well.
    set reference_nets {}
    dict for {name entry} $far_buffers {
        lassign $entry leaf_net far_net leaf_x leaf_y
        lappend nets [$leaf_net getName] [$far_net getName]
        set below {}
        set pending [list [[[$block_db findInst $name] findITerm A] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT" || [string match clock_far_* [$inst getName]]
                        || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend below [[$output getNet] getName]
                    lappend pending [$output getNet]
                }
            }
        }
        dict set reference_nets $name $below
        set nets [lsort -unique [concat $nets $below]]
        set buffer [$block_db findInst $name]
        set feeds [list [[$buffer findITerm A] getNet]]
        set feed_driver [[lindex $feeds 0] getFirstOutput]
        if {$feed_driver ne "NULL" && [[$feed_driver getInst] findITerm A] ne "NULL"} {
            lappend feeds [[[$feed_driver getInst] findITerm A] getNet]
        }
        lassign [$buffer getLocation] far_x far_y
        set places [list [list $far_x $far_y] \
            [list [expr {($far_x + $leaf_x) / 2}] [expr {($far_y + $leaf_y) / 2}]] [list $leaf_x $leaf_y]]
        dict set far_setups $name [list $feeds $places [[$buffer getMaster] getName]]
    }
    proc apply_far {name level place master} {
        global far_setups block_db
        lassign [dict get $far_setups $name] feeds places
        set buffer [$block_db findInst $name]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
        $buffer setLocation {*}[lindex $places $place]
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    set choice {}
    foreach level {0 1} {
        foreach place {0 1 2} {
            foreach master [lsort -unique [list [lindex $clock_buffers 0] [lindex $clock_buffers end]]] {
                dict for {name setup} $far_setups {
                    apply_far $name $level $place $master
                }
                set times [register_arrivals $nets]
                dict for {name entry} $far_buffers {
                    lassign $entry leaf_net far_net
                    set reference {}
                    if {[dict exists $times [$leaf_net getName]]} {
                        set reference [dict get $times [$leaf_net getName]]
                    } else {
                        foreach net [dict get $reference_nets $name] {
                            if {[dict exists $times $net]} {
                                lappend reference {*}[dict get $times $net]
                            }
                        }
                    }
                    if {$level >= [llength [lindex [dict get $far_setups $name] 0]]
                            || ![llength $reference] || ![dict exists $times [$far_net getName]]} {
                        continue
                    }
                    set gap [expr {[mean [dict get $times [$far_net getName]]] - [mean $reference]}]
                    set slew [worst_sink_slew $far_net]
                    puts [format "%s on feed %d at place %d as %s: %+.1f ps against its leaf, sink slew %.1f ps" \
                        $name $level $place $master $gap $slew]
                    if {$slew <= $far_sink_slew && (![dict exists $choice $name]
                            || abs($gap) < abs([lindex [dict get $choice $name] 3]))} {
                        dict set choice $name [list $level $place $master $gap]
                    }
                }
            }
        }
    }
    dict for {name setup} $far_setups {
        set kept [list 0 0 [lindex $setup 2] ""]
        if {[dict exists $choice $name]} {
            set kept [dict get $choice $name]
        }
        apply_far $name {*}[lrange $kept 0 2]
        puts "$name kept on feed [lindex $kept 0] at place [lindex $kept 1] as [lindex $kept 2] ([lindex $kept 3] ps)"
    }
}
source flow/lib/groups.tcl
detailed_placement

# registers of each group, through its gates and buffers
proc group_registers {tap} {
    set found {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}
set members {}
dict for {group tap} $taps {
    dict set members $group [group_registers $tap]
}

# shortest and longest clock tree path of the quadrant's model at a corner,
# empty for a model with an ideal clock
proc model_paths {corner} {
    set file [open $::env(BUILD)/l1d_quad/views/l1d_quad_$corner.lib]
    set text [read $file]
    close $file
    set paths {}
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach type {min max} {
        if {[regexp [format $pattern $type] $text -> value]} {
            lappend paths $value
        }
    }
    return $paths
}
set paths [model_paths slow]
if {[llength $paths] == 2} {
    set quad_clock_latency [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}
puts [format "quadrant clock latency %.1f ps at the slow corner" $quad_clock_latency]

# clock arrival at every register and quadrant clock pin, by corner
proc arrivals {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == l1d_quad"] -filter "name == clk"] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] \
            [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    }
    return $found
}
proc group_means {} {
    global members
    set arrival [arrivals]
    set means {}
    dict for {group names} $members {
        set times [lmap name $names {sta::time_sta_ui [dict get $arrival $name slow]}]
        dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# The quadrant pins must lead the spine's registers by the quadrant's own
# latency. Where a spine group cannot be that late, the quadrants are delayed
# instead. The target is set once, and each chain then moves toward it by
# whole buffers, the same number for both quadrant rows.
set means [group_means]
set spine_latest 0.0
set quad_latest 0.0
dict for {group mean} $means {
    if {[lindex $group 1] eq "quads"} {
        set quad_latest [expr {max($quad_latest, $mean)}]
    } else {
        set spine_latest [expr {max($spine_latest, $mean)}]
    }
}
set target [expr {max($quad_latest + $quad_clock_latency, $spine_latest)}]
set step 24.0
foreach round {1 2 3 4} {
    set quad_times {}
    dict for {group mean} $means {
        if {[lindex $group 1] eq "quads"} {
            lappend quad_times $mean
        }
    }
    set quad_mean [expr {[tcl::mathop::+ {*}$quad_times] / [llength $quad_times]}]
    set changed 0
    dict for {group mean} $means {
        if {[lindex $group 1] eq "quads"} {
            set count [expr {round(($target - $quad_clock_latency - $quad_mean) / $step)}]
        } else {
            set count [expr {round(($target - $mean) / $step)}]
        }
        puts [format "round %d %-20s mean %.1f target %.1f chain %d %+d" $round $group $mean $target \
            [llength [dict get $chains $group]] $count]
        for {} {$count > 0} {incr count -1} {
            lengthen_chain $group
            set changed 1
        }
        for {} {$count < 0 && [llength [dict get $chains $group]]} {incr count} {
            shorten_chain $group
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    set means [group_means]
}

# The trunk is at triple width and double spacing on M6 and M7. The deck
# forbids even multiples of the minimum width there (M6.W.3, M7.W.3), and on
# the lower layers, where the trunk meets the buffer pins, a wider wire broke
# the rectangle-only rule at every bend.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net [$block_db getNets] {
    foreach pattern $kept_rule_nets {
        if {[string match $pattern [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock_before_repair.txt
report_corner_slacks $reports/cts_slack_before_repair.txt

# The nets from the spine to all four quadrants came out of extraction up to
# 10% slower than estimated here (352 ps of slew against 320), so design
# repair keeps a margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# setup, then hold at both corners and in both modes
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent $repair_buffer_percent
repair_hold $hold_margin $repair_buffer_percent

source flow/lib/groups.tcl
detailed_placement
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

# Both levels at each corner, the quadrant's registers taken from its pin
# arrival and its model's clock tree paths.
set arrival [arrivals]
set report [open $reports/cts_levels.txt w]
foreach corner {slow fast} {
    set paths [model_paths $corner]
    set quad_times {}
    set spine_times {}
    dict for {name corners} $arrival {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[string match u_quad* $name]} {
            lappend quad_times $time
        } else {
            lappend spine_times $time
        }
    }
    set spine_mean [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]
    puts $report [format "%s spine registers: %d, min %.1f mean %.1f max %.1f ps" $corner [llength $spine_times] \
        [tcl::mathfunc::min {*}$spine_times] $spine_mean [tcl::mathfunc::max {*}$spine_times]]
    puts $report [format "%s quadrant clock pins: min %.1f max %.1f ps" $corner \
        [tcl::mathfunc::min {*}$quad_times] [tcl::mathfunc::max {*}$quad_times]]
    if {[llength $paths] != 2} {
        puts $report "$corner quadrant model has no clock tree path"
        continue
    }
    set earliest [expr {min([tcl::mathfunc::min {*}$spine_times], [tcl::mathfunc::min {*}$quad_times] + [lindex $paths 0])}]
    set latest [expr {max([tcl::mathfunc::max {*}$spine_times], [tcl::mathfunc::max {*}$quad_times] + [lindex $paths 1])}]
    puts $report [format "%s quadrant registers by the model: %.1f to %.1f ps" $corner \
        [expr {[tcl::mathfunc::min {*}$quad_times] + [lindex $paths 0]}] \
        [expr {[tcl::mathfunc::max {*}$quad_times] + [lindex $paths 1]}]]
    puts $report [format "%s both levels: %.1f to %.1f ps, skew %.1f ps" $corner $earliest $latest \
        [expr {$latest - $earliest}]]
}
close $report
puts [exec cat $reports/cts_levels.txt]
