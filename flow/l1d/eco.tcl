# Quadrant rows. Both rows' quadrant trunk buffers hang on the trunk's last
# buffer, and its routed wire can reach one of them later than the other. In
# the first top built on the quadrant's slew-table models (stage scripts of
# commit 9996505), the upper row's buffer saw 80.6 ps of slew against 75.0,
# its quadrants' clock pins were 3.5 ps later than the lower row's at SS, and
# flat skew at SS came to 102.9 ps, of which 98.5 ps lie inside a quadrant.
# Where the rows differ by more than 1 ps, the rows' quadrant trunk buffers
# and taps are tried with other buffers, one for each row or for one row
# alone, and the swaps that bring the rows closest without taking a quadrant
# clock pin over the clock pin slew limit below are kept, measured here on
# the wires routed for the old cells. Once routed again and timed flat, the
# quadrants' clock pins moved about twice as far as this session shows: a
# pair estimated here at +1.0 and +4.4 ps for the upper and lower rows moved
# them by +3.1 and +9.6 ps, and turned 3.9 ps of difference into -2.7 where
# +0.6 was expected. The swaps are therefore chosen for a flat difference
# estimated as the present one plus twice the change seen here.
proc quad_row_arrivals {} {
    # brings the arrivals up to date after a swap
    report_worst_slack -max -digits 1
    set arrivals {slew_over 0}
    foreach row {upper lower} {
        set tap [get_pins clock_tap_${row}_quads/Y]
        set times {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $tap] -filter "direction == input"] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL" || $path eq ""} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend times [$path arrival]
            set slew [get_property $pin slew_max]
            if {$slew > $::row_slew_limit} {
                dict set arrivals slew_over 1
            }
        }
        if {[llength $times] != 2} {
            error "clock_tap_${row}_quads drives [llength $times] quadrant clock pins, not 2"
        }
        dict set arrivals $row [expr {[tcl::mathop::+ {*}$times] * 1e12 / 2}]
    }
    return $arrivals
}
set row_slew_limit 60
set rows [quad_row_arrivals]
set row_difference [expr {[dict get $rows upper] - [dict get $rows lower]}]
puts [format "eco quadrant rows: upper %.1f ps, lower %.1f ps" [dict get $rows upper] [dict get $rows lower]]
if {abs($row_difference) > 1.0} {
    set late [expr {$row_difference > 0 ? "upper" : "lower"}]
    set early [expr {$row_difference > 0 ? "lower" : "upper"}]
    set early_choices [list {} \
        clock_trunk_${early}_quads:BUFx12_ASAP7_75t_L clock_trunk_${early}_quads:BUFx10_ASAP7_75t_L \
        clock_trunk_${early}_quads:BUFx12f_ASAP7_75t_L]
    set late_choices [list {} \
        clock_trunk_${late}_quads:BUFx12f_ASAP7_75t_L clock_trunk_${late}_quads:BUFx12_ASAP7_75t_L \
        clock_trunk_${late}_quads:BUFx10_ASAP7_75t_L clock_tap_${late}_quads:BUFx12f_ASAP7_75t_L]
    set best_difference $row_difference
    set best {}
    foreach early_choice $early_choices {
        foreach late_choice $late_choices {
            set swaps [concat $early_choice $late_choice]
            if {![llength $swaps]} {
                continue
            }
            set undo {}
            foreach swap $swaps {
                lassign [split $swap :] name master
                set cell [get_cells $name]
                lappend undo $cell [get_property $cell ref_name]
                replace_cell $cell $master
            }
            set trial [quad_row_arrivals]
            set difference [expr {[dict get $trial upper] - [dict get $trial lower]}]
            set difference [expr {$row_difference + 2 * ($difference - $row_difference)}]
            puts [format "eco quadrant rows: %s, upper %.1f ps, lower %.1f ps, flat difference about %+.1f ps%s" \
                [join $swaps { and }] [dict get $trial upper] [dict get $trial lower] $difference \
                [expr {[dict get $trial slew_over] ? ", a quadrant clock pin over the slew limit" : ""}]]
            if {![dict get $trial slew_over] && abs($difference) < abs($best_difference)} {
                set best_difference $difference
                set best $swaps
            }
            foreach {cell master} $undo {
                replace_cell $cell $master
            }
        }
    }
    if {[llength $best] && abs($row_difference) - abs($best_difference) > 0.5} {
        foreach swap $best {
            lassign [split $swap :] name master
            replace_cell [get_cells $name] $master
        }
        puts [format "eco quadrant rows: kept %s, rows about %.1f ps apart once routed" [join $best { and }] \
            $best_difference]
    } else {
        puts "eco quadrant rows: no swap brings the rows closer"
    }
}

# margins left for flat timing, which reads hold across the quadrant pins a
# few picoseconds worse than the top alone
set eco_setup_margin 10
set eco_hold_margin 6
set eco_buffer_percent 2

# Clock pin slew: the specification allows 60 ps at the typical corner,
# which this session does not load; the slow corner's slews are higher, so a
# clock buffer that gives any register clock pin more than 60 ps at SS is
# swapped for the next stronger one, which keeps its wires. Release 1.2's
# first top failed sign-off on 7 pins at 60.6 ps at TT, all on one leaf
# (69.6 ps at SS) whose BUFx8 drove 20 registers of the write-through queue.
set clock_pin_slew_limit 60
set stronger_clock_buffer {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slow_clock_drivers {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_pin_slew_limit} {
        continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set slow_clock_drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
}

# A leaf whose registers stand in two groups is split instead. In the top of
# commit dd1e2b1 the leaf of u_write_through_queue.tail_clk drove 11 registers
# beside it and 9 about 43 um off, which saw 63.2 ps at TT in sign-off after
# this step had made its BUFx8 a BUFx12; on that wire even a BUFx24 gives
# 59.9 ps. The registers farther than clock_split_span from the driver get a
# buffer of their own at their centre.
set clock_split_span 20.0
set clock_splits 0
dict for {name cell} $slow_clock_drivers {
    lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far {}
    set far_x {}
    set far_y {}
    foreach pin $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $clock_split_span} {
            lappend far $pin
            lappend far_x $x
            lappend far_y $y
        }
    }
    if {![llength $far] || [llength $far] == [llength $loads]} {
        continue
    }
    incr clock_splits
    set centre_x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$far_x] / [llength $far_x]}]]
    set centre_y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$far_y] / [llength $far_y]}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $far -location [list $centre_x $centre_y] \
        -buffer_name eco_clock_split_$clock_splits -net_name eco_clock_split_net_$clock_splits
    puts [format "eco clock split: %s, %d of %d loads farther than %.0f um, buffered at (%.1f, %.1f)" $name \
        [llength $far] [llength $loads] $clock_split_span $centre_x $centre_y]
    dict unset slow_clock_drivers $name
}
puts "eco clock split: $clock_splits clock nets split"

dict for {name cell} $slow_clock_drivers {
    set master [get_property $cell ref_name]
    if {![dict exists $stronger_clock_buffer $master]} {
        error "clock driver $name ($master) gives more than $clock_pin_slew_limit ps and has no stronger buffer listed"
    }
    puts "eco clock slew: $name $master to [dict get $stronger_clock_buffer $master]"
    replace_cell $cell [dict get $stronger_clock_buffer $master]
}
puts "eco clock slew: [dict size $slow_clock_drivers] clock drivers swapped"

# A BUFx2 on a long routed wire breaks the slew limit, so the ECO repeats with
# stronger buffers only.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# No buffer removal on routed wires: its slew estimate crashed repair_timing
# (signal 11 in UnbufferMove) on a quadrant whose input wr_data[44] missed
# after route, and a removed buffer leaves its wires to be routed again.
repair_setup_routed -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent -skip_buffer_removal
repair_hold $eco_hold_margin $eco_buffer_percent

# The repair above may put a buffer beside a driver whose loads stand far
# off, on a net without parasitics in this session. In release 1.5's second
# release run a BUFx24 so placed drove 54 scan enable pins of
# u_write_through_queue along 44 um, whose slew then came to 336.7 ps at FF in
# sign-off (limit 320). Each such net with its driver more than 20 um from
# its loads' centre gets a BUFx12 at that centre (flow/lib/incremental.tcl).
buffer_far_loads $eco_read_nets 20.0 BUFx12_ASAP7_75t_L

# The core inputs are held to an extra 15 ps of hold, since sign-off picks
# the register at the mean clock arrival one corner at a time and read them
# worse than a session with both corners.
set core_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_* rl_* wt_*}]
set_input_delay {*}[at_mean_arrival clk] -min -15 -add_delay $core_inputs
repair_hold $eco_hold_margin $eco_buffer_percent
unset_dont_use {BUFx2_ASAP7_75t_*}
