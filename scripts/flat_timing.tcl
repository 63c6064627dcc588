set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session ${mode}_$corner
file mkdir $out
set summary [open $out/summary.txt w]
set failures 0

proc result {check passed detail} {
    global summary failures session
    set line "[expr {$passed ? {PASS} : {FAIL}}] $session $check: $detail"
    puts $summary $line
    flush $summary
    puts $line
    if {!$passed} {
        incr failures
    }
}

proc has_load {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

try {
    sta::set_thread_count $::env(THREADS)
    foreach input [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_QUAD_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_QUAD_SPEF)] {
        if {![file isfile $input]} {
            error "missing input $input"
        }
    }
    source flow/lib/kit.tcl
    suppress_msg 1212 1140

    # OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
    # which leaves the gated registers untimed in shift mode. The run-time copy
    # of the sequential library drops the when condition of the gate's arcs.
    file mkdir $out/liberty
    set libs {}
    foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner]] {
        if {[string match *_SEQ_* $lib]} {
            set file [open $lib]
            set text [read $file]
            close $file
            set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {$removed == 0} {
                error "no clock gate condition found in $lib"
            }
            set lib $out/liberty/[file tail $lib]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        lappend libs $lib
    }
    foreach lib [concat $libs $sram_libs] {
        read_liberty $lib
    }

    # both levels, linked and annotated
    log_begin $out/read.log
    set read_failed [catch {
        read_verilog $::env(FLAT_TOP_NETLIST)
        read_verilog $::env(FLAT_QUAD_NETLIST)
        link_design l1d
        foreach quadrant {0 1 2 3} {
            set instance [get_cells -quiet u_quad$quadrant]
            if {![llength $instance] || [get_property $instance ref_name] ne "l1d_quad"
                || ![get_property $instance is_hierarchical]} {
                error "u_quad$quadrant is not linked to the quadrant's netlist"
            }
        }
        read_spef $::env(FLAT_TOP_SPEF)
        foreach quadrant {0 1 2 3} {
            read_spef -path u_quad$quadrant $::env(FLAT_QUAD_SPEF)
        }
    } read_error]
    log_end

    # Taps and fillers have no timing view and are the only cells allowed to
    # stay black boxes. Every other message while reading is a failure.
    set file [open $out/read.log]
    set messages {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(Warning|Error)} $line]
            && ![regexp {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_S?L not found} $line]} {
            lappend messages $line
        }
    }
    close $file
    if {$read_failed} {
        set messages [linsert $messages 0 $read_error]
    }
    result inputs [expr {[llength $messages] == 0}] [expr {[llength $messages]
        ? "messages while reading: [llength $messages], first: [lindex $messages 0]"
        : "both netlists and 5 SPEF files read without a message, 4 quadrants linked"}]
    if {$read_failed} {
        throw {FLAT STOPPED} $read_error
    }

    # A driver whose net has no load needs no parasitics, so only loaded nets count.
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set file [open $out/annotation.rpt]
    set annotation [split [read $file] \n]
    close $file
    set unannotated {}
    set partial {}
    set section ""
    foreach line $annotation {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
            lappend $section $driver
        }
    }
    if {$section ne "partial"} {
        error "annotation report not understood"
    }
    set loaded {}
    foreach driver $unannotated {
        set port [get_ports -quiet $driver]
        if {[llength $port]} {
            set pin [sta::get_port_pin $port]
        } else {
            set pin [get_pins -quiet $driver]
        }
        if {![llength $pin] || [has_load $pin]} {
            lappend loaded $driver
        }
    }
    set inside [llength [lsearch -all -regexp $loaded {^u_quad[0-3]/}]]
    result annotation [expr {[llength $loaded] == 0 && [llength $partial] == 0}] \
        "[llength $loaded] loaded drivers unannotated ($inside in the quadrants), [llength $partial] partially[expr {[llength $loaded] ? {, first: } : {}}][lindex $loaded 0]"

    # constraints of the mode, clocks propagated
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
    set ::clock_tree_built 1
    read_sdc flow/l1d/l1d.sdc
    set_propagated_clock [all_clocks]

    # every other finding of check_setup fails this check as well
    check_setup -verbose > $out/unconstrained.rpt
    set file [open $out/unconstrained.rpt]
    set findings [lsearch -all -inline -regexp [split [read $file] \n] {^(Warning|Error)}]
    close $file
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $findings -> unconstrained
    result unconstrained [expr {[llength $findings] == 0}] \
        "$unconstrained endpoints, [llength $findings] findings of check_setup (limit 0)[expr {[llength $findings] ? {, first: } : {}}][lindex $findings 0]"

    # setup and hold
    foreach check {setup hold} side {max min} {
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/$check.rpt
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        set failing [sta::endpoint_violation_count $side]
        result $check [expr {$worst >= 0 && $failing == 0}] \
            [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints (limit 0 ps)" $worst $total $failing]
    }

    # insertion delay of the core clock at every flop and sram clock pin
    # all_registers counts the srams too, with one clock pin each
    set flops {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_names} {
            lappend flops $pin
        }
    }
    set macros {}
    foreach sram $sram_names {
        foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $sram"] {
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin is_clock]} {
                    lappend macros $pin
                }
            }
        }
    }
    set latencies {}
    set unclocked {}
    foreach kind {flop macro} pins [list $flops $macros] {
        foreach pin $pins {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL" || $path eq ""} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            lappend latencies [list [$path arrival] $kind [get_full_name $pin]]
        }
    }
    set latencies [lsort -real -index 0 $latencies]
    set clock_report [open $out/clock.rpt w]
    puts $clock_report "core clock clk, rising edge, latest arrival from the clk pin"
    puts $clock_report [format "%-8s %-8s %8s %10s %10s %10s" level sinks count "min ps" "mean ps" "max ps"]
    foreach level {all l1d u_quad0 u_quad1 u_quad2 u_quad3} {
        foreach kind {flop macro all} {
            set times {}
            foreach entry $latencies {
                set inside [regexp {^(u_quad[0-3])/} [lindex $entry 2] -> owner]
                if {!$inside} {
                    set owner l1d
                }
                if {($kind eq "all" || [lindex $entry 1] eq $kind) && ($level eq "all" || $owner eq $level)} {
                    lappend times [lindex $entry 0]
                }
            }
            if {[llength $times]} {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $clock_report [format "%-8s %-8s %8d %10s %10s %10s" $level $kind [llength $times] \
                    [ps [lindex $times 0]] [ps $mean] [ps [lindex $times end]]]
            }
        }
    }
    puts $clock_report "\nearliest sinks"
    foreach entry [lrange $latencies 0 4] {
        puts $clock_report [format "%10s  %s" [ps [lindex $entry 0]] [lindex $entry 2]]
    }
    puts $clock_report "\nlatest sinks"
    foreach entry [lrange $latencies end-4 end] {
        puts $clock_report [format "%10s  %s" [ps [lindex $entry 0]] [lindex $entry 2]]
    }
    puts $clock_report "\nunclocked sinks: [llength $unclocked]"
    foreach pin [lrange $unclocked 0 9] {
        puts $clock_report "  $pin"
    }
    close $clock_report

    set sinks "[llength $flops] flops and [llength $macros] sram clock pins, [llength $unclocked] unclocked"
    if {[llength $latencies] == 0} {
        result insertion 0 "no clocked sink among $sinks"
        result skew 0 "no clocked sink among $sinks"
    } else {
        set earliest [lindex $latencies 0]
        set latest [lindex $latencies end]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
        result insertion [expr {[lindex $latest 0] <= 600e-12 && [llength $unclocked] == 0}] \
            "min [ps [lindex $earliest 0]], mean [ps $mean], max [ps [lindex $latest 0]] ps at [lindex $latest 2], $sinks (limit 600 ps)"
        result skew [expr {$skew <= 100e-12 && [llength $unclocked] == 0}] \
            "[ps $skew] ps, [ps [lindex $earliest 0]] to [ps [lindex $latest 0]] ps (limit 100 ps)"
    }
} trap {FLAT STOPPED} {} {
} on error {message} {
    result run 0 $message
}

close $summary
exit [expr {$failures > 0}]
