# Edits on a routed database: new and resized cells are legalized, the rest
# are held so that their wires stay valid, and every net whose pins changed or
# that reaches a changed cell is routed again.

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc edit_start {} {
    global edit_masters edit_pins
    set block_db [ord::get_db_block]
    set edit_masters {}
    foreach inst [$block_db getInsts] {
        dict set edit_masters [$inst getName] [[$inst getMaster] getName]
    }
    set edit_pins {}
    foreach net [$block_db getNets] {
        dict set edit_pins [$net getName] [net_pins $net]
    }
    global_route -start_incremental
}

# returns cells changed, nets whose wires were taken off to be routed again,
# nets that the edits left without a wire, and router violations
proc edit_finish {drc_report} {
    global edit_masters edit_pins
    set block_db [ord::get_db_block]
    file delete $drc_report

    set edited {}
    set held {}
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {![dict exists $edit_masters $name] || [dict get $edit_masters $name] ne [[$inst getMaster] getName]} {
            dict set edited $name 1
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # A buffer that joins a channel's group may have to cross a macro column
    # to reach a legal row.
    if {[dict size $edited]} {
        source flow/lib/groups.tcl
        detailed_placement -max_displacement {2000 520}
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Repair can leave a net of its own without a wire, even where it kept
    # no cell, and the router then has to take it too. Repair and the
    # incremental global route take the wires off the nets that they change
    # themselves, so those nets count here as nets without a wire, not as
    # nets whose wires this procedure takes off.
    set rerouted 0
    set unrouted 0
    foreach net [$block_db getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            if {[$net getITermCount] + [$net getBTermCount] > 1} {
                incr unrouted
            }
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $edit_pins $name] || [dict get $edit_pins $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $edited [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }

    # The incremental detailed route stopped three times with DRT-1231 on a
    # scan pin of a register (run records Top level closure: spine repeaters
    # along the route; Quadrant closure: register drivers over the slew
    # limit; Quadrant with gated array clocks). flow/lib/route_retry.sh then
    # runs the stage again with the cells that the router named, and their
    # nets are routed again from scratch, as the one retry that passed did.
    if {[info exists ::env(DRT_CLEAR_CELLS)]} {
        # names as the router printed them, with their escapes
        foreach name [regexp -all -inline {\S+} $::env(DRT_CLEAR_CELLS)] {
            set inst NULL
            foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
                if {$inst eq "NULL"} {
                    set inst [$block_db findInst $form]
                }
            }
            if {$inst eq "NULL"} {
                error "DRT_CLEAR_CELLS names $name, which the block does not have"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                    puts "wires of [$net getName] cleared for [$inst getName]"
                }
            }
        }
    }
    global_route -end_incremental
    set violations 0
    if {[dict size $edited] || $rerouted || $unrouted} {
        set violations [route_counted $drc_report]
    }
    if {[file exists $drc_report]} {
        set violations [expr {max($violations, [regexp -all -line {^violation type} [exec cat $drc_report]])}]
    }
    if {![design_is_routed]} {
        error "the block has unrouted nets"
    }
    check_placement -verbose
    global_connect
    return [list [dict size $edited] $rerouted $unrouted $violations]
}

# The detailed route of the edits, with its log kept beside its violation
# report. Returns the violations that the router counted at its end: after a
# stop inside the router, a retry in the same session kept 226 violations
# and wrote no report, so the count does not rest on the report alone.
proc route_counted {drc_report} {
    set log [file rootname $drc_report]_route.log
    file delete $log
    # tee runs its command as given, so the report path goes in as a value
    tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [exec cat $log]]
    if {![llength $counts]} {
        error "the router logged no count of violations in $log"
    }
    return [lindex $counts end]
}

# Setup repair on a routed block. On the top built on the gated quadrant,
# the ECO's setup repair stopped with RSZ-0074 (no tree could be built from
# the global routes of one net, found route to 1 pins, expected 3), on a net
# whose driver the repair rounds had already failed to buffer (RSZ-0075).
# Such a net is kept as routed (set_dont_touch) and the repair runs again,
# at most five times; any other error stops the stage.
proc repair_setup_routed {args} {
    global out
    set log $out/repair_setup.log
    for {set attempt 1} {1} {incr attempt} {
        file delete $log
        if {![catch {tee -file $log [list repair_timing -setup {*}$args]} message]} {
            return
        }
        if {$attempt > 5 || ![string match *RSZ-0074* $message] || ![file exists $log]
            || ![regexp {and net '([^']+)'} [exec cat $log] -> net_name]} {
            error $message
        }
        set net [get_nets -quiet $net_name]
        if {![llength $net]} {
            set net [get_nets -quiet [string map {\\ {}} $net_name]]
        }
        if {![llength $net]} {
            error "RSZ-0074 on net $net_name, which the block does not have"
        }
        puts "setup repair stopped on RSZ-0074 at net $net_name; the net is kept as routed and repair runs again"
        set_dont_touch $net
    }
}

# nets of a database whose parasitics come from its SPEF, before an ECO's edits
proc read_net_names {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Each net that is not in read_nets (so has no parasitics in this session),
# with two loads or more and its driver more than span um from the loads'
# centre, gets a buffer of the given master at that centre that drives every
# load. Returns the number of nets buffered.
proc buffer_far_loads {read_nets span master} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $read_nets [$net getName]] || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]
        if {[llength $loads] < 2} {
            continue
        }
        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [ord::dbu_to_microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
        if {$distance <= $span} {
            continue
        }
        incr count
        set pins [lmap iterm $loads {get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
            -buffer_name eco_far_$count -net_name eco_far_net_$count
        puts [format "eco far loads: %s, %d loads %.1f um from %s, buffered at (%.1f, %.1f)" [$net getName] \
            [llength $loads] $distance [[$driver getInst] getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    puts "eco far loads: $count nets buffered"
    return $count
}
