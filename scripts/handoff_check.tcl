set block $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set session "$block $mode $corner"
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

proc findings {file} {
    set handle [open $file]
    set lines [lsearch -all -inline -regexp [split [read $handle] \n] {^(Warning|Error)}]
    close $handle
    return $lines
}

try {
    foreach input [concat [list $sdc $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] $::env(HANDOFF_MODELS)] {
        if {![file isfile $input]} {
            error "missing input $input"
        }
    }
    source flow/lib/kit.tcl
    suppress_msg 1212 1140

    # a stand-alone file: nothing sourced, no run-time measurement
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set sourced [llength [lsearch -all -regexp [split $text \n] \
        {^\s*(source|at_mean_arrival|mean_clock_arrival)\M|/opt/signoff}]]
    result standalone [expr {$sourced == 0}] "$sourced lines that source a file or measure the clock"

    # OpenSTA passes no clock edge through the kit's ICG while its test enable
    # is held at 1, which leaves the gated registers untimed in shift. As in
    # flat timing, the session reads a copy of the sequential library without
    # the when condition of the gate's arcs.
    file mkdir $out/liberty
    set libs {}
    foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner]] {
        if {[string match *_SEQ_* $lib]} {
            set handle [open $lib]
            set library [read $handle]
            close $handle
            if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $library "" library]} {
                error "no clock gate condition found in $lib"
            }
            set lib $out/liberty/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle $library
            close $handle
        }
        lappend libs $lib
    }
    foreach lib [concat $libs $sram_libs $::env(HANDOFF_MODELS)] {
        read_liberty $lib
    }
    log_begin $out/link.log
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $block
    read_spef $::env(HANDOFF_SPEF)
    log_end
    set messages [lsearch -all -inline -not -regexp [findings $out/link.log] \
        {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_S?L not found}]
    result views [expr {[llength $messages] == 0}] \
        "[llength $messages] messages while linking and reading the SPEF[expr {[llength $messages] ? {, first: } : {}}][lindex $messages 0]"

    # every object named in the file must exist
    log_begin $out/sdc.log
    set failed [catch {read_sdc $sdc} error_text]
    log_end
    set messages [findings $out/sdc.log]
    if {$failed} {
        set messages [linsert $messages 0 $error_text]
    }
    result matched [expr {[llength $messages] == 0}] \
        "[llength $messages] messages while reading the SDC[expr {[llength $messages] ? {, first: } : {}}][lindex $messages 0]"
    if {$failed} {
        throw {HANDOFF STOPPED} $error_text
    }

    check_setup -verbose > $out/check_setup.rpt
    set messages [findings $out/check_setup.rpt]
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoints?} [join $messages \n] -> unconstrained
    result constrained [expr {[llength $messages] == 0}] \
        "$unconstrained unconstrained endpoints, [llength $messages] findings of check_setup[expr {[llength $messages] ? {, first: } : {}}][lindex $messages 0]"

    # slack for the record, not judged here
    report_checks -path_delay max -group_path_count 3 -digits 1 > $out/setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
    puts $summary [format "NOTE %s slack: setup %.1f ps, hold %.1f ps, %d clocks, %d endpoints" $session \
        [worst_slack -max] [worst_slack -min] [llength [all_clocks]] [sta::endpoint_count]]
} trap {HANDOFF STOPPED} {} {
} on error {message} {
    result run 0 $message
}

close $summary
exit [expr {$failures > 0}]
