# margins left for flat timing, where hold inside the block reads a few
# picoseconds worse than alone
set eco_setup_margin 10
set eco_hold_margin 6
set eco_buffer_percent 2

# The worst paths after route ran from the tag arrays through a way select
# AO22 whose output crossed from the channel to the align registers, 19 fF of
# routed wire at 142 ps of slew and 208 ps of delay at SS (run record
# Quadrant with gated array clocks), a wire that the estimates before route
# put at half that. A stronger AO22 loaded the way select net until its far
# pins broke the slew limit. The driver of such a wire on a path under the
# setup margin gets a buffer beside it instead, which takes the wire and
# leaves the driver a short one: any stage whose output slew at SS is over
# long_wire_slew and whose net has at most two loads.
set long_wire_slew 100
set long_wire_buffer BUFx6f_ASAP7_75t_L
report_worst_slack > /dev/null
set long_wires {}
foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 2} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $long_wire_slew} {
            dict set long_wires [get_full_name $pin] [list $net $slew]
        }
    }
}
set count 0
dict for {name found} $long_wires {
    lassign $found net slew
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell $long_wire_buffer -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_wire_$count -net_name eco_wire_net_$count
    puts [format "eco long wire: %s at %.1f ps, buffered" $name $slew]
}
puts "eco long wire: $count drivers buffered"

# A BUFx2 on a long routed wire breaks the slew limit, so the ECO repeats with
# stronger buffers only.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# No buffer removal on routed wires: its slew estimate crashed repair_timing
# (signal 11 in UnbufferMove) on a quadrant whose input wr_data[44] missed
# after route, and a removed buffer leaves its wires to be routed again.
repair_setup_routed -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent $eco_buffer_percent -skip_buffer_removal
repair_hold $eco_hold_margin $eco_buffer_percent

# Between the spine's earliest and latest arrivals an input has a narrow
# window, and a delay cell that hold repair put there can overshoot it at
# SS, where an HB4xp67 takes about 85 ps. Each delay cell on a setup path
# under the ECO's setup margin is stepped down to the next weaker one while
# its endpoint keeps the hold margin, and put back otherwise. The ECO's
# estimate of a path through a cell that it has just inserted reads no wire
# on the new net: an HB4xp67 that the ECO put on input wr_data[33] passed
# its estimate and missed setup by 13.9 ps after route, with 47.2 ps of hold
# slack, so paths under the margin are taken and not only failing ones.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in [lrange $delay_cells 1 end]} {
                lappend candidates [list [get_full_name [$pin instance]] [get_full_name [$end pin]]]
                break
            }
        }
    }
    set stepped 0
    foreach candidate [lsort -unique $candidates] {
        lassign $candidate name endpoint
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        replace_cell $cell [lindex $delay_cells [expr {[lsearch $delay_cells $master] - 1}]]
        if {[hold_slack [get_pins $endpoint]] < $eco_hold_margin} {
            replace_cell $cell $master
        } else {
            incr stepped
        }
    }
    puts "eco setup round $round: $stepped of [llength $candidates] delay cells stepped down"
    if {$stepped == 0} {
        break
    }
}
unset_dont_use {BUFx2_ASAP7_75t_*}

# Hold repair finds no cell for an endpoint that only a cell stronger than
# its weakest delay cell would fit, such as an input register whose hold
# misses at SS. Such a D pin gets an HB1xp67 or a BUFx2 of its own, where its
# setup slack leaves room for it.
set misses {}
foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [get_full_name [$end pin]]
}
set patched 0
unset_dont_use $hold_cells
foreach name [lsort -unique $misses] {
    set pin [get_pins $name]
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set setup [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$setup >= 60} {
        set cell HB1xp67_ASAP7_75t_L
    } elseif {$setup >= 30} {
        set cell BUFx2_ASAP7_75t_L
    } else {
        continue
    }
    incr patched
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
}
set_dont_use $hold_cells
puts "eco hold: $patched of [llength [lsort -unique $misses]] endpoints under the margin patched"

# The nets that repair_design adds have no parasitics (EST-0027), so a slew
# miss on an extracted wire can outlast it. The driver of each pin still over
# its limit is swapped for the next stronger cell of its kind, which keeps
# the wire as routed. A register whose output is over the limit is swapped for
# the next stronger scan flop of its kind (SDFHx1 to SDFHx2 and on), since
# repair passes over registers: the scan flops are barred to synthesis and
# repair so that only the scan swap places them, and an ECO swap keeps the
# flop's function and pins. The hold repair then runs once more, since a
# stronger register launches earlier.
proc stronger_register {master} {
    if {![regexp {^(SDF[HL]x)([0-9]+)_(ASAP7_75t_\w+)$} $master -> base drive flavor]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}*_$flavor] {
        set name [get_name $cell]
        if {[regexp "^${base}(\[0-9\]+)_$flavor\$" $name -> other] && $other > $drive \
            && ($best eq "" || $other < $best_drive)} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}
proc stronger_cell {master} {
    global dont_use_cells
    if {![regexp {^(.*x)([0-9p]+)(f?)_(ASAP7_75t_\w+)$} $master -> base drive suffix flavor]} {
        return ""
    }
    set strength [string map {p .} $drive]
    set best ""
    foreach cell [get_lib_cells */${base}*_$flavor] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base](\[0-9p\]+)f?_$flavor\$" $name -> other]} {
            continue
        }
        set other [string map {p .} $other]
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $other > $strength && ($best eq "" || $other < $best_strength)} {
            set best $name
            set best_strength $other
        }
    }
    return $best
}

set registers_swapped 0
for {set round 1} {$round <= 6} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set drivers {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {[llength $net]} {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
                }
            }
        }
    }
    set swapped 0
    foreach cell [dict values $drivers] {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential]} {
            set stronger [stronger_register [$master getName]]
        } else {
            set stronger [stronger_cell [$master getName]]
        }
        if {$stronger ne ""} {
            puts "eco slew round $round: [get_full_name $cell] [$master getName] to $stronger"
            replace_cell $cell $stronger
            incr swapped
            if {[$master isSequential]} {
                incr registers_swapped
            }
        }
    }
    puts "eco slew round $round: [dict size $drivers] drivers over the limit, $swapped swapped"
    if {$swapped == 0} {
        break
    }
}
# The repair above may put a buffer beside a driver whose loads stand far
# off, and the new net between them has no parasitics, so neither the slew
# rounds nor the split below see it. In release 1.5's second release run a
# BUFx16f so placed at x 75 um drove 59 way select pins at x 10 to 19 um,
# which came to 512 ps of slew at SS once extracted. Each net that the ECO
# added with two loads or more whose driver stands more than 30 um from
# the loads' centre therefore gets a buffer at that centre, which drives
# every load; the driver keeps the long wire to that one buffer
# (buffer_far_loads in flow/lib/incremental.tcl).
buffer_far_loads $eco_read_nets 30.0 BUFx12_ASAP7_75t_L

# A pin still over its limit once no stronger driver helps sits at the end of
# a wire whose own resistance and capacitance set the slew: in the gated
# quadrant's build C a buffer 61 um from its one load gave that load 361 ps at
# SS whether it was a BUFx3 or a BUFx12 (run record Quadrant with gated array
# clocks). Such a wire is split by a buffer halfway between its driver and
# the load over the limit, which then drives that load alone; the two halves
# are routed again.
set wires_split 0
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
set split_pins {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] && [get_property $pin direction] eq "input"} {
            lappend split_pins $pin_name
        }
    }
}
foreach pin_name [lsort -unique $split_pins] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "eco split: $pin_name has no single driving cell pin, left as it is"
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation] x1 y1
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x2 y2
    set x [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]
    set y [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]
    set slew [get_property $pin slew_max]
    incr wires_split
    insert_buffer -buffer_cell $long_wire_buffer -net $net -load_pins $pin -location [list $x $y] \
        -buffer_name eco_split_$wires_split -net_name eco_split_net_$wires_split
    puts [format "eco split: %s at %.1f ps, %.1f um from its driver, split at (%.1f, %.1f)" $pin_name $slew \
        [ord::dbu_to_microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] $x $y]
}
puts "eco split: $wires_split wires split"

if {$registers_swapped} {
    repair_hold $eco_hold_margin $eco_buffer_percent
}
puts "eco slew: $registers_swapped register swaps"


# Late captures trimmed to the block's latest register. The clock tree stage
# gives each register or clock gate that captures a tight input clock buffers
# of its own (late_capture_*), one whole buffer at a time and on estimates
# from placement. After route they stood apart from the rest of the tree: in
# release 1.3, rd_valid_q[0] and rd_valid_q[1] were clocked 6.7 and 4.3 ps
# after the latest other register at SS, and so set the block's part of the
# 100 ps skew across both levels, which flat timing missed by 0.2 ps. Each
# capture whose registers come later than the latest register outside the
# late captures, less late_capture_guard, gets another master for one of its
# buffers, or for two if one is not enough: of those that bring it under that
# bound, the one that keeps the most setup slack. Where the setup slack is
# then under the ECO's margin, each cell of the capture's worst setup path
# takes its SLVT twin while that gains slack and hold keeps its margin.
set late_capture_guard 1.0
set late_capture_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}

# clock arrival at the slow corner of every register and macro clock pin, by
# pin name; with -registers, of register clock pins only
proc slow_arrivals {{kind all}} {
    set arrivals {}
    set macros [::clock_arrival::macros]
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        if {$kind eq "-registers" && [[[$pin instance] cell] name] in $macros} {
            continue
        }
        dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $arrivals
}
# the timing name of a database pin
proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
# worst slack of one kind over some pins
proc worst_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
        }
    }
    return $worst
}
# the late capture chains: capture instance, its buffers from the tree
# outwards, the register clock pins that it clocks and its data pins
proc late_capture_chains {} {
    set block_db [ord::get_db_block]
    set chains {}
    foreach inst [$block_db getInsts] {
        if {![string match late_capture_* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match late_capture_* [[$driver getInst] getName]]} {
            continue
        }
        # the first buffer of a chain: follow it to the capture
        set buffers [list $inst]
        while {1} {
            set loads {}
            foreach iterm [[[[lindex $buffers end] getFirstOutput] getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                error "late capture buffer [[lindex $buffers end] getName] drives [llength $loads] pins"
            }
            set load [[lindex $loads 0] getInst]
            if {[string match late_capture_* [$load getName]]} {
                lappend buffers $load
            } else {
                break
            }
        }
        set capture $load
        if {[string match ICG* [[$capture getMaster] getName]]} {
            set clock_pins [lmap iterm [gated_register_pins $capture] {pin_name $iterm}]
            set data_pins [list [pin_name [$capture findITerm ENA]]]
        } else {
            set clock_pins [list [pin_name [$capture findITerm CLK]]]
            set data_pins [list [pin_name [$capture findITerm D]]]
        }
        lappend chains [list [string map {\\ {}} [$capture getName]] $buffers $clock_pins $data_pins]
    }
    return $chains
}
# register clock pins below a clock gate, through buffers
proc gated_register_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[$master isSequential]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Late leaves. After route the block's latest registers outside the late
# captures were the nine of one leaf under the write data gate, 291.5 ps at
# SS, 7 ps after release 1.4's latest, where the estimate from placement had
# put them at 258 ps: the driver above the leaf carried 47.4 fF of routed
# wire. Each clock buffer on the tree path to the latest such register is
# tried with each stronger master in late_leaf_masters, on the extracted
# wires, and the one swap that narrows the block's spread at SS most (from
# the earliest clock pin to the latest register outside the late captures)
# is kept, if it gains at least a picosecond and leaves the block's worst
# setup and hold slack no lower than before or than the ECO's margins; up to
# four rounds. A hold repair after the swaps instead put an HB4xp67 of 84 ps
# on an input for a miss of 0.1 ps, and that input then missed setup by
# 13.9 ps.
set late_leaf_masters {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc block_spread {late_pins} {
    set macros [::clock_arrival::macros]
    set earliest ""
    set latest ""
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set name [get_full_name $pin]
        set time [sta::time_sta_ui [dict get $corners slow]]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
        if {$name in $late_pins || [[[$pin instance] cell] name] in $macros} {
            continue
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time $name]
        }
    }
    return [list [expr {[lindex $latest 0] - $earliest}] [lindex $latest 1] [lindex $latest 0] $earliest]
}
# the clock buffers from a register's clock pin up its tree, to the first
# cell that is not a buffer
proc clock_path_buffers {pin_name} {
    set block_db [ord::get_db_block]
    set buffers {}
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $buffers
}
report_worst_slack > /dev/null
set late_pins {}
foreach chain [late_capture_chains] {
    lappend late_pins {*}[lindex $chain 2]
}
set leaf_swaps 0
for {set round 1} {$round <= 4} {incr round} {
    lassign [block_spread $late_pins] spread latest_pin latest earliest
    set setup_floor [expr {min($eco_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set hold_floor [expr {min($eco_hold_margin, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    set best ""
    foreach buffer [clock_path_buffers $latest_pin] {
        set master [[$buffer getMaster] getName]
        set index [lsearch $late_leaf_masters $master]
        if {$index < 0} {
            continue
        }
        set cell [get_cells [string map {\\ {}} [$buffer getName]]]
        foreach stronger [lrange $late_leaf_masters [expr {$index + 1}] end] {
            replace_cell $cell $stronger
            report_worst_slack > /dev/null
            set try [lindex [block_spread $late_pins] 0]
            if {$try < $spread - 1.0 && ($best eq "" || $try < [lindex $best 2])
                && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor
                && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
                set best [list $cell $stronger $try $master]
            }
        }
        replace_cell $cell $master
        report_worst_slack > /dev/null
    }
    if {$best eq ""} {
        puts [format "eco late leaf round %d: spread %.1f ps to %s at %.1f ps, no swap gains" $round $spread $latest_pin $latest]
        break
    }
    lassign $best cell stronger try master
    replace_cell $cell $stronger
    report_worst_slack > /dev/null
    incr leaf_swaps
    puts [format "eco late leaf round %d: spread %.1f ps to %s at %.1f ps; %s %s to %s, spread %.1f ps" \
        $round $spread $latest_pin $latest [get_full_name $cell] $master $stronger $try]
}

set trim_report [open $reports/late_capture.txt w]
report_worst_slack > /dev/null
set chains [late_capture_chains]
set arrivals [slow_arrivals -registers]
set late_pins {}
foreach chain $chains {
    lappend late_pins {*}[lindex $chain 2]
}
set bound ""
dict for {pin time} $arrivals {
    if {$pin ni $late_pins} {
        if {$bound eq "" || $time > $bound} {
            set bound $time
            set bound_pin $pin
        }
    }
}
puts $trim_report [format "latest register outside the late captures at SS: %.1f ps (%s), bound %.1f ps" \
    $bound $bound_pin [expr {$bound - $late_capture_guard}]]
set bound [expr {$bound - $late_capture_guard}]
proc chain_latest {clock_pins} {
    set arrivals [slow_arrivals]
    return [tcl::mathfunc::max {*}[lmap pin $clock_pins {dict get $arrivals $pin}]]
}
# Each cell of the worst setup path to the capture's first data pin takes its
# SLVT twin while that gains setup slack there and hold at its data pins
# keeps the ECO's margin. Returns the twins kept, as cell and old master.
proc slvt_data_path {data_pins report} {
    global eco_hold_margin
    set kept {}
    set paths [find_timing_paths -to [get_pins [lindex $data_pins 0]] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach pin [[[lindex $paths 0] path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
            continue
        }
        set before [worst_slack $data_pins max]
        replace_cell $cell ${base}_ASAP7_75t_SL
        report_worst_slack > /dev/null
        set after [worst_slack $data_pins max]
        if {$after > $before && [worst_slack $data_pins min] >= $eco_hold_margin} {
            puts $report [format "  %s %s to %s_ASAP7_75t_SL: setup %.1f to %.1f ps" \
                [get_full_name $cell] $master $base $before $after]
            lappend kept [list $cell $master]
        } else {
            replace_cell $cell $master
            report_worst_slack > /dev/null
        }
    }
    return $kept
}

# A late capture that no master brings under the bound is tried without its
# chain: its clock pin goes to the chain's input net, after the SLVT twins of
# its data path have taken back what they can of the setup slack that the
# earlier clock costs. This is kept where the capture's registers come
# earlier, its own setup slack stays at least the ECO's margin or the block's
# worst, whichever is lower, and the block's worst setup and hold slack stay
# at their floors; otherwise the chain and the masters are put back. In the
# second release run of release 1.5, rd_valid_q[0] stood 29.6 ps after the
# latest other register behind one BUFx12 (28.0 ps), with 33.3 ps of setup
# slack, and set the latest sink of flat timing (run record Quadrant with
# gated array clocks, section Open). Run on a copy of that run's repaired
# quadrant, the step took that buffer out and flat skew fell from 97.4 to
# 89.6 ps. The register nearest the mean clock arrival, from which the port
# budgets count, moved with it (rd_tag_q[54] to align_data[434]), and
# sign-off found hold at the input wr_data[24] at 1.7 ps at SS, against
# 4.4 ps without the step: positive, and the smaller margin is the price of
# the 5 ps of skew.
set late_capture_bypass 1
proc bypass_late_chain {capture buffers clock_pins data_pins report} {
    global eco_setup_margin eco_hold_margin
    set block_db [ord::get_db_block]
    set latest [chain_latest $clock_pins]
    set setup_floor [expr {min($eco_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set hold_floor [expr {min($eco_hold_margin, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    set twins [slvt_data_path $data_pins $report]
    set first [lindex $buffers 0]
    set last [lindex $buffers end]
    set in_net [[$first findITerm A] getNet]
    set out_net [[$last getFirstOutput] getNet]
    set clock_iterm ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set clock_iterm $iterm
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect $in_net
    report_worst_slack > /dev/null
    set try_latest [chain_latest $clock_pins]
    set try_setup [worst_slack $data_pins max]
    set block_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set block_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$try_latest < $latest && $try_setup >= $setup_floor
        && $block_setup >= $setup_floor && $block_hold >= $hold_floor} {
        foreach buffer $buffers {
            set net [[$buffer getFirstOutput] getNet]
            odb::dbInst_destroy $buffer
            if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
        report_worst_slack > /dev/null
        puts $report [format "  chain of %d buffers taken out: latest register %.1f ps, setup %.1f ps, block setup %.1f ps and hold %.1f ps" \
            [llength $buffers] $try_latest $try_setup $block_setup $block_hold]
        return 1
    }
    $clock_iterm disconnect
    $clock_iterm connect $out_net
    foreach twin $twins {
        replace_cell {*}$twin
    }
    report_worst_slack > /dev/null
    puts $report [format "  without its chain: latest register %.1f ps, setup %.1f ps, block setup %.1f ps and hold %.1f ps (floors %.1f and %.1f ps), kept" \
        $try_latest $try_setup $block_setup $block_hold $setup_floor $hold_floor]
    return 0
}

foreach chain $chains {
    lassign $chain capture buffers clock_pins data_pins
    set latest [chain_latest $clock_pins]
    set setup [worst_slack $data_pins max]
    set line [format "%s: %d buffers, latest register %.1f ps, setup %.1f ps" $capture [llength $buffers] $latest $setup]
    if {$latest <= $bound} {
        puts $trim_report "$line, kept"
        continue
    }
    set masters [lmap buffer $buffers {[$buffer getMaster] getName}]
    # The capture's own data pin is not the only one that an earlier clock
    # costs: trimming the port clock gate's buffer took 6 ps from the setup
    # of an input register below the gate. A try must also leave the block's
    # worst setup slack no lower than before or than the ECO's margin.
    set block_floor [expr {min($eco_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    # one buffer changed, then two
    set tries {}
    foreach index [lsearch -all $buffers *] {
        foreach master $late_capture_masters {
            if {$master ne [lindex $masters $index]} {
                lappend tries [list $index $master]
            }
        }
    }
    set best ""
    foreach width {1 2} {
        if {$width == 2} {
            if {$best ne "" || [llength $buffers] < 2} {
                break
            }
            set tries [concat {*}[lmap first [lsearch -all -inline -index 0 $tries 0] {
                lmap second [lsearch -all -inline -index 0 $tries 1] {concat $first $second}
            }]]
        }
        foreach try $tries {
            foreach {index master} $try {
                replace_cell [get_cells [[lindex $buffers $index] getName]] $master
            }
            report_worst_slack > /dev/null
            set try_latest [chain_latest $clock_pins]
            set try_setup [worst_slack $data_pins max]
            if {$try_latest <= $bound && ($best eq "" || $try_setup > [lindex $best 1])
                && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $block_floor} {
                set best [list $try $try_setup $try_latest]
            }
            foreach index [lsearch -all $buffers *] {
                replace_cell [get_cells [[lindex $buffers $index] getName]] [lindex $masters $index]
            }
        }
    }
    if {$best eq ""} {
        puts $trim_report "$line, no master brings it under the bound, kept"
        if {$late_capture_bypass} {
            bypass_late_chain $capture $buffers $clock_pins $data_pins $trim_report
        }
        continue
    }
    lassign $best try try_setup try_latest
    set changes {}
    foreach {index master} $try {
        replace_cell [get_cells [[lindex $buffers $index] getName]] $master
        lappend changes "[[lindex $buffers $index] getName] [lindex $masters $index] to $master"
    }
    report_worst_slack > /dev/null
    puts $trim_report [format "%s, trimmed to %.1f ps, setup %.1f ps: %s" $line $try_latest $try_setup [join $changes {, }]]

    # setup regained on the data path where it fell under the margin
    if {$try_setup >= $eco_setup_margin} {
        continue
    }
    slvt_data_path $data_pins $trim_report
}
close $trim_report
puts [exec cat $reports/late_capture.txt]
