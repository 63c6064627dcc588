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
# The setup and hold arcs are scalars, so they hold only at these slews.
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

# port constraints with derates
# write_timing_model leaves out the timing derates, about 15 ps on a port
# path of the quadrant, so every setup and hold arc of an input is measured
# again here, one clock at a time, from the port with no input delay.
set inputs [all_inputs -no_clocks]
set_clock_uncertainty 0 [all_clocks]
set constraints {}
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
                    dict set constraints $name $source $type $edge [format %.5f [expr {$worst * 1e12}]]
                }
            }
        }
    }
}

# the raw model with those arcs in place of its own
set file [open $raw_model]
set lines [split [read $file] \n]
close $file
set replaced 0
set kept 0
set pin ""
set related ""
set type ""
set edge ""
set written {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
        if {$template ne "scalar" && $type in {setup_rising hold_rising}} {
            error "$pin: $type has a $template table where a scalar was expected"
        }
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        if {[dict exists $constraints $pin $related $type $edge]} {
            set line "${indent}values(\"[dict get $constraints $pin $related $type $edge]\");"
            incr replaced
        } else {
            incr kept
        }
    }
    lappend written $line
}
if {$replaced == 0} {
    error "no setup or hold arc of $raw_model was measured again"
}
puts "constraint arcs with derates: $replaced, kept as written: $kept"
set file [open $views/${block}_$corner.lib w]
puts -nonewline $file [join $written \n]
close $file
file delete $raw_model
