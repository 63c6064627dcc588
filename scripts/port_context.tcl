set corner $::env(CONTEXT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set output $::env(CONTEXT_FILE)
source flow/lib/kit.tcl
suppress_msg 1212 1140 198

foreach lib [concat [kit_libs LVT $corner] [kit_libs SLVT $corner] $sram_libs] {
    read_liberty $lib
}
read_liberty $::env(CONTEXT_MODEL)
read_verilog $::env(CONTEXT_NETLIST)
link_design l1d
read_spef $::env(CONTEXT_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc flow/l1d/l1d.sdc
set_propagated_clock [all_clocks]

set copies [get_cells -filter "ref_name == l1d_quad" *]
if {[llength $copies] != 4} {
    error "expected 4 copies of l1d_quad, found [llength $copies]"
}
# the supply pins of the abstract are left out
set ports [lsort -dictionary [lmap pin [get_pins -of_objects [lindex $copies 0] -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {VDD VSS}} continue
    set port
}]]
# latest slew of the four placements for -max, earliest for -min, rise and
# fall apart
set lines {}
foreach port $ports {
    foreach edge {rise fall} {
        set latest 0
        set earliest ""
        foreach copy $copies {
            set copy_pin [get_pins [get_full_name $copy]/$port]
            set latest [expr {max($latest, [get_property $copy_pin slew_max_$edge])}]
            set low [get_property $copy_pin slew_min_$edge]
            if {$earliest eq "" || $low < $earliest} {
                set earliest $low
            }
        }
        lappend lines [format "set_input_transition -$edge -max %.1f \[get_ports {%s}\]" $latest $port]
        lappend lines [format "set_input_transition -$edge -min %.1f \[get_ports {%s}\]" $earliest $port]
    }
}

set file [open $output w]
set run ""
if {[info exists ::env(CONTEXT_RUN)] && $::env(CONTEXT_RUN) ne ""} {
    set run " ($::env(CONTEXT_RUN))"
}
puts $file "# written by scripts/port_context.tcl from $::env(CONTEXT_NETLIST) and $::env(CONTEXT_SPEF)$run at $corner"
puts $file [join $lines \n]
close $file
puts "[llength $ports] ports written to $output"
