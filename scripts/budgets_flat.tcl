set corner $::env(BUDGETS_CORNER)
set output $::env(BUDGETS_OUTPUT)
source flow/lib/kit.tcl
suppress_msg 1212 1140 198 1010
sta::set_thread_count $::env(THREADS)

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner] $sram_libs] {
    read_liberty $lib
}
read_verilog $::env(BUDGETS_TOP_NETLIST)
read_verilog $::env(BUDGETS_QUAD_NETLIST)
link_design l1d
read_spef $::env(BUDGETS_TOP_SPEF)
foreach quadrant {0 1 2 3} {
    read_spef -path u_quad$quadrant $::env(BUDGETS_QUAD_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc flow/l1d/l1d.sdc
set_propagated_clock [all_clocks]

set file [open $output w]
puts $file "# flat timing at $corner of $::env(BUDGETS_TOP_NETLIST) with $::env(BUDGETS_QUAD_NETLIST) under u_quad0 to u_quad3"

# worst path through each port group of each copy
set groups {rd0 {rd0_*} rd1 {rd1_*} wr {wr_*} res0 {res0_*} res1 {res1_*} cfg {cfg_*} scan {scan_in* scan_out*} reset {rst_n}}
foreach quadrant {0 1 2 3} {
    foreach {group patterns} $groups {
        foreach direction {input output} {
            set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns {
                string cat u_quad$quadrant/$pattern
            }]]
            if {![llength $pins]} continue
            foreach side {max min} {
                set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    puts $file [join [list group u_quad$quadrant $group $direction $side none] \t]
                    continue
                }
                set end [lindex $ends 0]
                puts $file [join [list group u_quad$quadrant $group $direction $side [ps [$end slack]] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
            }
        }
    }
}

# clk at each copy's pin and at its flops and sram clock pins, latest rising arrival
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [$path arrival]
}
# all_registers counts an sram once, so its clock pins are added one by one
set pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_names} {
        lappend pins $pin
    }
}
foreach sram $sram_names {
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $sram"] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
}
set sinks {}
foreach pin $pins {
    if {[regexp {^u_quad([0-3])/} [get_full_name $pin] -> quadrant]} {
        dict lappend sinks $quadrant [arrival $pin]
    } else {
        dict lappend sinks top [arrival $pin]
    }
}
foreach quadrant {0 1 2 3} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets u_quad$quadrant/clk]] {
        if {[get_property $pin direction] eq "input" && [string match u_quad$quadrant/*/* [get_full_name $pin]]} {
            lappend loads [arrival $pin]
        }
    }
    if {![llength $loads]} {
        error "no load of u_quad$quadrant/clk inside the quadrant"
    }
    set times [lsort -real [dict get $sinks $quadrant]]
    puts $file [join [list clock u_quad$quadrant [ps [tcl::mathfunc::max {*}$loads]] [ps [lindex $times 0]] \
        [ps [lindex $times end]] [llength $times]] \t]
}
set times [lsort -real [dict get $sinks top]]
puts $file [join [list clock top - [ps [lindex $times 0]] [ps [lindex $times end]] [llength $times]] \t]
close $file
