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
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent
repair_hold $eco_hold_margin $eco_buffer_percent
unset_dont_use {BUFx2_ASAP7_75t_*}

# The nets that repair_design adds have no parasitics (EST-0027), so a slew
# miss on an extracted wire can outlast it. The driver of each pin still over
# its limit is swapped for the next stronger cell of its kind, which keeps
# the wire as routed. Registers keep their cells, since scan swapped them in.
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
            continue
        }
        set stronger [stronger_cell [$master getName]]
        if {$stronger ne ""} {
            replace_cell $cell $stronger
            incr swapped
        }
    }
    puts "eco round $round: [dict size $drivers] drivers over the slew limit, $swapped swapped"
    if {$swapped == 0} {
        break
    }
}
