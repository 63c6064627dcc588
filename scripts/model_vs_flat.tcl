set view $::env(MVF_VIEW)
set corner $::env(MVF_CORNER)
set list $::env(MVF_LIST)
set count $::env(MVF_COUNT)
source flow/lib/kit.tcl
suppress_msg 1212 1140 198 1010
sta::set_thread_count $::env(THREADS)

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner] $sram_libs] {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $::env(MVF_MODEL)
}
read_verilog $::env(MVF_TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(MVF_QUAD_NETLIST)
}
link_design l1d
read_spef $::env(MVF_TOP_SPEF)
if {$view eq "flat"} {
    foreach quadrant {0 1 2 3} {
        read_spef -path u_quad$quadrant $::env(MVF_QUAD_SPEF)
    }
}

# The port budgets refer to the register nearest the mean clock arrival, which
# differs once the quadrants' flops count, so the flat session reads the
# constraints as the model session resolved them.
if {$view eq "model"} {
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    set ::clock_tree_built 1
    read_sdc flow/l1d/l1d.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(MVF_SDC)
} else {
    read_sdc $::env(MVF_SDC)
}

set quadrant_pins {}
foreach quadrant {0 1 2 3} {
    set copy [get_cells u_quad$quadrant]
    if {[get_property $copy ref_name] ne "l1d_quad"} {
        error "u_quad$quadrant is not an l1d_quad"
    }
    foreach pin [get_pins -of_objects $copy] {
        dict set quadrant_pins [get_full_name $pin] [get_property $pin direction]
    }
}
set inputs [get_pins [lmap {name direction} $quadrant_pins {
    if {$direction ne "input" || [string match */clk $name]} continue
    set name
}]]
set outputs [get_pins [lmap {name direction} $quadrant_pins {
    if {$direction ne "output"} continue
    set name
}]]

proc object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}

# the worst port paths of each direction and side, picked with the model
if {$view eq "model" && ![file exists $list]} {
    set file [open $list.new w]
    foreach side {max min} {
        set rows {}
        foreach end [find_timing_paths -to $inputs -path_delay $side -group_path_count $count -endpoint_path_count 1] {
            lappend rows [list [$end slack] input $side [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
        set seen {}
        foreach end [find_timing_paths -through $outputs -path_delay $side -group_path_count [expr {4 * $count}] \
                -endpoint_path_count 4] {
            set through ""
            foreach point [get_property $end points] {
                set name [get_full_name [get_property $point pin]]
                if {[dict exists $quadrant_pins $name] && [dict get $quadrant_pins $name] eq "output"} {
                    set through $name
                }
            }
            if {$through eq ""} {
                error "no quadrant output on the path to [get_full_name [get_property $end endpoint]]"
            }
            if {[dict exists $seen $through]} continue
            dict set seen $through 1
            lappend rows [list [$end slack] output $side $through [get_full_name [get_property $end endpoint]]]
        }
        foreach direction {input output} {
            set chosen [lsearch -all -inline -index 1 [lsort -real -index 0 $rows] $direction]
            if {[llength $chosen] < $count} {
                error "only [llength $chosen] $direction paths at $side"
            }
            foreach row [lrange $chosen 0 [expr {$count - 1}]] {
                puts $file [join [lrange $row 1 end] \t]
            }
        }
    }
    close $file
    file rename -force $list.new $list
}

# each listed path timed again: from the start through the quadrant pin, or
# from the quadrant pin to the end
set file [open $list]
set rows [split [string trim [read $file]] \n]
close $file
set results [open $::env(MVF_RESULT) w]
foreach row $rows {
    lassign [split $row \t] direction side from to
    if {$direction eq "input" && $view eq "model"} {
        set ends [find_timing_paths -from [object $from] -to [object $to] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "input"} {
        set ends [find_timing_paths -from [object $from] -through [object $to] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -through [object $from] -to [object $to] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        error "no path in the $view session for: $row"
    }
    set end [lindex $ends 0]
    puts $results [join [list $direction $side $from $to [ps [$end slack]] [ps [$end data_arrival_time]] \
        [get_full_name [get_property $end endpoint]]] \t]
}
close $results
