# margins left for flat timing, where hold inside the block reads a few
# picoseconds worse than alone
set eco_setup_margin 10
set eco_hold_margin 6
set eco_buffer_percent 2

# A BUFx2 on a long routed wire breaks the slew limit, so the ECO repeats with
# stronger buffers only.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# No buffer removal on routed wires: its slew estimate crashed repair_timing
# (signal 11 in UnbufferMove) on a quadrant whose input wr_data[44] missed
# after route, and a removed buffer leaves its wires to be routed again.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent -skip_buffer_removal
repair_hold $eco_hold_margin $eco_buffer_percent

# Between the spine's earliest and latest arrivals an input has a narrow
# window, and a delay cell that hold repair put there can overshoot it at
# SS, where an HB4xp67 takes about 85 ps. Each delay cell on a failing setup
# path is stepped down to the next weaker one while its endpoint keeps the
# hold margin, and put back otherwise.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in [lrange $delay_cells 1 end]} {
                lappend candidates [list [get_full_name [$pin instance]] [get_full_name [$end pin]]]
                break
            }
        }
    }
    set stepped 0
    foreach candidate [lsort -unique $candidates] {
        lassign $candidate name endpoint
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        replace_cell $cell [lindex $delay_cells [expr {[lsearch $delay_cells $master] - 1}]]
        if {[hold_slack [get_pins $endpoint]] < $eco_hold_margin} {
            replace_cell $cell $master
        } else {
            incr stepped
        }
    }
    puts "eco setup round $round: $stepped of [llength $candidates] delay cells stepped down"
    if {$stepped == 0} {
        break
    }
}
unset_dont_use {BUFx2_ASAP7_75t_*}

# Hold repair finds no cell for an endpoint that only a cell stronger than
# its weakest delay cell would fit, such as an input register whose hold
# misses at SS. Such a D pin gets an HB1xp67 or a BUFx2 of its own, where its
# setup slack leaves room for it.
set misses {}
foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [get_full_name [$end pin]]
}
set patched 0
unset_dont_use $hold_cells
foreach name [lsort -unique $misses] {
    set pin [get_pins $name]
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set setup [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$setup >= 60} {
        set cell HB1xp67_ASAP7_75t_L
    } elseif {$setup >= 30} {
        set cell BUFx2_ASAP7_75t_L
    } else {
        continue
    }
    incr patched
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
}
set_dont_use $hold_cells
puts "eco hold: $patched of [llength [lsort -unique $misses]] endpoints under the margin patched"

# The nets that repair_design adds have no parasitics (EST-0027), so a slew
# miss on an extracted wire can outlast it. The driver of each pin still over
# its limit is swapped for the next stronger cell of its kind, which keeps
# the wire as routed. A register whose output is over the limit is swapped for
# the next stronger scan flop of its kind (SDFHx1 to SDFHx2 and on), since
# repair passes over registers: the scan flops are barred to synthesis and
# repair so that only the scan swap places them, and an ECO swap keeps the
# flop's function and pins. The hold repair then runs once more, since a
# stronger register launches earlier.
proc stronger_register {master} {
    if {![regexp {^(SDF[HL]x)([0-9]+)_(ASAP7_75t_\w+)$} $master -> base drive flavor]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}*_$flavor] {
        set name [get_name $cell]
        if {[regexp "^${base}(\[0-9\]+)_$flavor\$" $name -> other] && $other > $drive \
            && ($best eq "" || $other < $best_drive)} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}
proc stronger_cell {master} {
    global dont_use_cells
    if {![regexp {^(.*x)([0-9p]+)(f?)_(ASAP7_75t_\w+)$} $master -> base drive suffix flavor]} {
        return ""
    }
    set strength [string map {p .} $drive]
    set best ""
    foreach cell [get_lib_cells */${base}*_$flavor] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base](\[0-9p\]+)f?_$flavor\$" $name -> other]} {
            continue
        }
        set other [string map {p .} $other]
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $other > $strength && ($best eq "" || $other < $best_strength)} {
            set best $name
            set best_strength $other
        }
    }
    return $best
}

set registers_swapped 0
for {set round 1} {$round <= 6} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set drivers {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {[llength $net]} {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
                }
            }
        }
    }
    set swapped 0
    foreach cell [dict values $drivers] {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential]} {
            set stronger [stronger_register [$master getName]]
        } else {
            set stronger [stronger_cell [$master getName]]
        }
        if {$stronger ne ""} {
            puts "eco slew round $round: [get_full_name $cell] [$master getName] to $stronger"
            replace_cell $cell $stronger
            incr swapped
            if {[$master isSequential]} {
                incr registers_swapped
            }
        }
    }
    puts "eco slew round $round: [dict size $drivers] drivers over the limit, $swapped swapped"
    if {$swapped == 0} {
        break
    }
}
if {$registers_swapped} {
    repair_hold $eco_hold_margin $eco_buffer_percent
}
puts "eco slew: $registers_swapped register swaps"

