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

# early library of a block that no level reads as a black box
# The model gives each output one clock-to-output arc, from the late path, and
# OpenSTA keeps only the first of two arcs between the same pins. A second
# library, which a level above reads with read_liberty -min beside the model,
# holds the same cell with each arc moved down by the output's late less its
# early arrival. Both are measured without the constraints' own derates, as
# the model's arcs are written; the quadrant copies keep their early derate,
# which stands for the quadrant's early paths.
# The early arcs hold the clock net's wire delay from an ideal clock at the
# pin, so the library gives the clock pins no capacitance and a level above
# adds no driver delay there. With the whole net as the pin's capacitance, the
# driver's delay on hclk's 110 um net read its outputs up to 4.3 ps late.
proc output_arrivals {sides} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach side $sides {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} {
                        error "$name: a path from '[$path tag]' has no rising clock edge"
                    }
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
                    set key [list $name $clock $edge]
                    if {[dict exists $arrivals $key $side]} {
                        set time [tcl::mathfunc::$side $time [dict get $arrivals $key $side]]
                    }
                    dict set arrivals $key $side $time
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

if {!$read_above} {
    set_timing_derate -early 1
    set_timing_derate -late 1
    report_worst_slack -max
    report_worst_slack -min
    set arrivals [output_arrivals {max min}]

    set sources {}
    foreach clock [all_clocks] {
        dict set sources [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
    }
    set shifts {}
    set least ""
    dict for {key sides} $arrivals {
        lassign $key name clock edge
        if {[dict size $sides] != 2} {
            error "$name: $edge from $clock has a path on one side only"
        }
        set shift [expr {[dict get $sides max] - [dict get $sides min]}]
        if {$shift < 0} {
            error "$name: the early arrival from $clock is later than the late one"
        }
        dict set shifts [list $name [dict get $sources $clock] $edge] $shift
        set ratio [expr {[dict get $sides min] / [dict get $sides max]}]
        if {$least eq "" || $ratio < [lindex $least 0]} {
            set least [list $ratio $name $edge]
        }
    }

    set early {}
    set moved 0
    set unloaded 0
    set clock_pin 0
    set pin ""
    set related ""
    set type ""
    set key ""
    foreach line $written {
        if {[regexp {^library \(([^)]+)\)} $line -> name]} {
            set line "library (${name}_early) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"early clock-to-output arcs, written by flow/lib/views.tcl\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clock_pin 0
            set related ""
            set type ""
            set key ""
        } elseif {[regexp {^\s*clock\s*:\s*true;} $line]} {
            set clock_pin 1
        } elseif {$clock_pin && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
            set line "${indent}capacitance : 0.0000;"
            incr unloaded
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set key [list $pin $related $edge]
            if {![dict exists $shifts $key]} {
                error "$pin: the model's $edge arc from $related has no measured early arrival"
            }
        } elseif {$key ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
            set shift [dict get $shifts $key]
            set line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]\");"
            dict unset shifts $key
            set key ""
            incr moved
        }
        lappend early $line
    }
    if {[dict size $shifts]} {
        error "[dict size $shifts] measured edges have no arc in the model, first [lindex [dict keys $shifts] 0]"
    }
    if {$unloaded != [llength [all_clocks]]} {
        error "$unloaded clock pins in the model for [llength [all_clocks]] clocks"
    }
    set file [open $views/${block}_${corner}_early.lib w]
    puts -nonewline $file [join $early \n]
    close $file
    puts "early clock-to-output arcs: $moved, lowest early over late arrival [format %.4f [lindex $least 0]] at [lindex $least 1] ([lindex $least 2])"
}
