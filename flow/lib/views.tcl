set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
set views $out/views
source flow/$block/setup.tcl
source flow/lib/kit.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
file mkdir $views

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
if {$corner ne "none"} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [concat [kit_libs LVT $code] [kit_libs SLVT $code] $sram_libs] {
        read_liberty $lib
    }
    foreach name $blackboxes {
        read_liberty $::env(BUILD)/$name/views/${name}_$corner.lib
    }
}
read_db $out/6_final.odb

# abstract, with every layer that the block routes on blocked whole
if {$corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    exit
}

# The port driver would be counted into every arc of the model (about 25 ps),
# so set_driving_cell is passed over here. The input delays stay on the clock
# edge, because the port constraints below replace them.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
source flow/lib/parasitics.tcl
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# Slews that the level above presents at the ports, from make quad-context on
# the last routed top or, in a fresh build, from the copy kept in flow/lib.
# The clock-to-output arcs hold only at the clock pin's slew given here; the
# setup and hold arcs are measured below over a table of slews.
set context ""
foreach candidate [list $views/${block}_context_$corner.tcl flow/lib/context/${block}_$corner.tcl] {
    if {[file exists $candidate]} {
        set context $candidate
        break
    }
}
if {$context ne ""} {
    puts "port slews from $context"
    source $context
} else {
    puts "no port context for $block, ports taken with ideal slews"
}

set raw_model $views/${block}_$corner.raw.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $raw_model

# early over late arrival at the outputs
# The model gives each output one clock-to-output arc, from the late path.
# The early path is shorter than the derates alone make it, since the kit's
# input pins take the low end of their capacitance range there (BUFx16f at
# SS: 1.64 against 2.25 fF). The lowest ratio of early to late arrival over
# the outputs goes beside the model, and the level above derates the model's
# arcs early by it.
# Only a block that another level of the project reads as a black box is
# measured: no level above reads the top's models, and its outputs gather
# paths of different lengths.
set read_above 0
foreach setup [glob flow/*/setup.tcl] {
    set file [open $setup]
    set text [read $file]
    close $file
    if {[regexp -line {^set blackboxes \{([^\}]*)\}} $text -> names] && $block in $names} {
        set read_above 1
    }
}
if {$read_above} {
    set ratio ""
    set ratio_at ""
    set measured 0
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set arrival {}
            foreach side {max min} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    set start [get_property [lindex $ends 0] startpoint]
                    if {[get_property $start is_port]} {
                        error "[get_full_name $port]: its $side path starts at [get_full_name $start], not at a register"
                    }
                    dict set arrival $side [[lindex $ends 0] data_arrival_time]
                }
            }
            if {[dict size $arrival] == 0} {
                continue
            }
            if {[dict size $arrival] != 2 || [dict get $arrival max] <= 0} {
                error "[get_full_name $port]: no late and early path from a register ($edge)"
            }
            set value [expr {[dict get $arrival min] / [dict get $arrival max]}]
            incr measured
            if {$ratio eq "" || $value < $ratio} {
                set ratio $value
                set ratio_at "[get_full_name $port] ($edge)"
            }
        }
    }
    if {$ratio eq "" || $ratio < 0.7 || $ratio > 1.0} {
        error "early over late arrival at the outputs is '$ratio' on $measured edges"
    }
    set file [open $views/${block}_${corner}_early.tcl w]
    puts $file "# written by flow/lib/views.tcl from $out/6_final.odb at $corner: the lowest ratio of early to"
    puts $file "# late arrival from the clock pin to an output, over $measured output edges (at $ratio_at)"
    puts $file "set ${block}_early_ratio($corner) [format %.4f $ratio]"
    close $file
    puts "early over late arrival at the outputs: [format %.4f $ratio] at $ratio_at, $measured edges"
}

# port constraints with derates, as tables over the port's slew
# write_timing_model leaves out the timing derates, about 15 ps on a port
# path of the quadrant, and writes scalars that hold only at the slews it was
# written with. Every setup and hold arc of an input is measured again here,
# one clock at a time, from the port with no input delay, at each slew of
# the table, so that each copy of the block is timed at its own slew.
# The top's models keep scalars at the slews of its context: with tables over
# its 1,000 or so inputs and two clocks, one corner took over 15 minutes.
if {$read_above} {
    set slews {10 25 50 80 120 170 230 300 400 550 750 1000}
} else {
    set slews {context}
}
set inputs [all_inputs -no_clocks]
set_clock_uncertainty 0 [all_clocks]
set constraints {}
foreach slew $slews {
    if {$slew ne "context"} {
        set_input_transition $slew $inputs
    }
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        foreach other [all_clocks] {
            unset_input_delay -clock $other $inputs
        }
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach side {max min} type {setup_rising hold_rising} {
                    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1]
                    set worst ""
                    foreach end $ends {
                        if {![$end is_check] || [$end target_clk] ne $clock} {
                            continue
                        }
                        set arrival [$end data_arrival_time]
                        set latency [$end target_clk_delay]
                        set margin [$end margin]
                        set arc [expr {$side eq "max" ? $arrival + $margin - $latency : $latency + $margin - $arrival}]
                        if {$worst eq "" || $arc > $worst} {
                            set worst $arc
                        }
                    }
                    if {$worst ne ""} {
                        dict lappend constraints "$name $source $type $edge" [format %.5f [expr {$worst * 1e12}]]
                    }
                }
            }
        }
    }
}
dict for {key values} $constraints {
    if {[llength $values] != [llength $slews]} {
        error "$key: measured at [llength $values] of [llength $slews] slews"
    }
}

# the raw model with those tables in place of its own scalars
set file [open $raw_model]
set lines [split [read $file] \n]
close $file
set replaced 0
set kept 0
set pin ""
set related ""
set type ""
set key ""
set written {}
set template_written 0
foreach line $lines {
    if {!$template_written && $read_above && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        lappend written "${indent}lu_table_template(port_slew) \{" \
            "${indent}  variable_1 : constrained_pin_transition;" \
            "${indent}  index_1(\"[join $slews {, }]\");" \
            "${indent}\}"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
        set key ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\)(.*)$} $line -> indent edge template rest]} {
        set key ""
        if {$type in {setup_rising hold_rising}} {
            if {$template ne "scalar"} {
                error "$pin: $type has a $template table where a scalar was expected"
            }
            if {[dict exists $constraints "$pin $related $type $edge"]} {
                set key "$pin $related $type $edge"
                if {$read_above} {
                    set line "${indent}${edge}_constraint(port_slew)$rest"
                }
            }
        }
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        if {$key ne ""} {
            if {$read_above} {
                lappend written "${indent}index_1(\"[join $slews {, }]\");"
            }
            set line "${indent}values(\"[join [dict get $constraints $key] {, }]\");"
            set key ""
            incr replaced
        } else {
            incr kept
        }
    }
    lappend written $line
}
if {$read_above && !$template_written} {
    error "$raw_model has no lu_table_template to place the slew table beside"
}
if {$replaced == 0} {
    error "no setup or hold arc of $raw_model was measured again"
}
puts "constraint arcs with derates [expr {$read_above ? "over [llength $slews] slews" : "at the context slews"}]: $replaced, kept as written: $kept"
set file [open $views/${block}_$corner.lib w]
puts -nonewline $file [join $written \n]
close $file
file delete $raw_model
