# Clock arrival at every register and macro clock pin, midway between early and
# late, by corner. Port registers are held to the mean of the flops, as sign-off
# holds them.
proc report_clock_arrivals {file_name} {
    set port_registers {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![[$end pin] is_top_level_port]} {
            dict set port_registers [get_full_name [[$end pin] instance]] 1
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        if {$start ne "NULL" && ![[$start pin] is_top_level_port]} {
            dict set port_registers [get_full_name [[$start pin] instance]] 1
        }
    }

    set macros [::clock_arrival::macros]
    set report [open $file_name w]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        set arrivals {}
        dict for {pin corners} $pins {
            set instance [get_full_name [$pin instance]]
            set kind flops
            if {[[[$pin instance] cell] name] in $macros} {
                set kind srams
            }
            dict for {corner seconds} $corners {
                dict lappend arrivals $corner,$kind [list [sta::time_sta_ui $seconds] $instance]
            }
        }

        foreach corner [lsort -unique [lmap key [dict keys $arrivals] {lindex [split $key ,] 0}]] {
            set all {}
            foreach kind {flops srams} {
                if {![dict exists $arrivals $corner,$kind]} {
                    continue
                }
                set times [lmap entry [dict get $arrivals $corner,$kind] {lindex $entry 0}]
                lappend all {*}$times
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                if {$kind eq "flops"} {
                    set flop_mean $mean
                }
                puts $report [format "%s %s %s: %d pins, min %.1f mean %.1f max %.1f ps" $clock $corner $kind \
                    [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            }
            puts $report [format "%s %s skew over flops and srams %.1f ps" $clock $corner \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

            set worst 0.0
            set worst_name ""
            set count 0
            foreach entry [dict get $arrivals $corner,flops] {
                lassign $entry time instance
                if {[dict exists $port_registers $instance]} {
                    incr count
                    if {abs($time - $flop_mean) > $worst} {
                        set worst [expr {abs($time - $flop_mean)}]
                        set worst_name $instance
                    }
                }
            }
            puts $report [format "%s %s port registers: %d, farthest from the mean %.1f ps (%s)" \
                $clock $corner $count $worst $worst_name]
        }
    }
    close $report
    puts [exec cat $file_name]
}

# worst slack of each corner
proc report_corner_slacks {file_name} {
    set report [open $file_name w]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach {side word} {max setup min hold} {
            puts $report [format "%s %s worst %.1f ps, total %.1f ps" $name $word \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $report
    puts [exec cat $file_name]
}
