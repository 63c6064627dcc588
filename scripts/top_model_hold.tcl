set view $::env(TMH_VIEW)
set corner $::env(TMH_CORNER)
source flow/lib/kit.tcl
suppress_msg 1212 1140 198 1010
sta::set_thread_count $::env(THREADS)

foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner]] {
    read_liberty $lib
}

# the routed top with the quadrant's models
if {$view eq "top"} {
    read_liberty $::env(TMH_QUAD_MODEL)
    read_verilog $::env(TMH_NETLIST)
    link_design l1d
    read_spef $::env(TMH_SPEF)
}

# the top's models as one cell of a wrapper with the top's ports
if {$view eq "model"} {
    read_liberty $::env(TMH_MODEL)
    read_liberty -min $::env(TMH_EARLY_MODEL)
    set file [open $::env(TMH_NETLIST)]
    set ports {}
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+);$} $line -> direction range name]} {
            lappend ports $name
            lappend declarations $line
        } elseif {[llength $ports] && [string trim $line] ne ""} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        error "no port declarations of l1d in $::env(TMH_NETLIST)"
    }
    set file [open $::env(TMH_WRAPPER) w]
    puts $file "module l1d_wrapper ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file " l1d u_l1d ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $::env(TMH_WRAPPER)
    link_design l1d_wrapper
}

# The constraints' exceptions name the top's own registers, which the wrapper
# leaves out, so the model session reads them with warnings. The clocks, port
# drivers, loads and derates, which set the arrival at an output, apply.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc flow/l1d/l1d.sdc
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    error "the constraints define no clock"
}

# earliest arrival at each output from each clock edge
report_worst_slack -max
report_worst_slack -min
set file [open $::env(TMH_RESULT).new w]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]min (\S+) ([v^]) } [$path tag] -> clock mark]} {
                error "$name: path tag not understood: [$path tag]"
            }
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e12}]
            set key [list $clock $clock_edge $edge]
            if {[dict exists $arrivals $key]} {
                set time [expr {min($time, [dict get $arrivals $key])}]
            }
            dict set arrivals $key $time
        }
        $paths finish
    }
    if {![dict size $arrivals]} {
        puts $file [join [list $name - - - -] \t]
    }
    dict for {key time} $arrivals {
        puts $file [join [list $name {*}$key [format %.3f $time]] \t]
    }
}
close $file
file rename -force $::env(TMH_RESULT).new $::env(TMH_RESULT)
