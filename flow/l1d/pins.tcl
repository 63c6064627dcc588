set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_center [expr {$die_width / 2}]
set pin_length 0.4

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# A run of pins is spread evenly over the tracks of one vertical layer from
# start to end, never closer than two tracks.
proc place_run {names y start end layer} {
    global pin_length
    lassign [dict get {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}} $layer] offset pitch width
    set first [expr {int(ceil(($start - $offset) / $pitch))}]
    set tracks [expr {int(floor(($end - $offset) / $pitch)) - $first + 1}]
    set count [llength $names]
    if {$tracks < 2 * $count - 1} {
        error "pins: $count pins do not fit between $start and $end on $layer"
    }
    set index 0
    foreach name $names {
        if {$count == 1} {
            set track [expr {$first + $tracks / 2}]
        } else {
            set track [expr {$first + ($index * ($tracks - 1)) / ($count - 1)}]
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $y] \
            -pin_size [list $width $pin_length]
        incr index
    }
}

# side pins on every third M4 track, centred on y
proc place_column {names x center} {
    global pin_length
    set first [expr {round(($center - 0.012) / 0.048) - 3 * ([llength $names] / 2)}]
    set index 0
    foreach name $names {
        set y [expr {0.012 + ($first + 3 * $index) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
        incr index
    }
}

# bottom edge in the load-store unit's order, packed about the spine
set bottom [concat \
    [ports {ld0_valid ld0_addr* ld0_size*}] \
    [ports {ld0_resp_valid ld0_resp_hit ld0_resp_replay ld0_resp_data*}] \
    [ports {st_valid st_ready st_addr* st_be* st_data*}] \
    [ports {ld1_resp_valid ld1_resp_hit ld1_resp_replay ld1_resp_data*}] \
    [ports {ld1_valid ld1_addr* ld1_size*}]]
set bottom_span 110.0
set spacing [expr {$bottom_span / [llength $bottom]}]
set bottom_y [expr {$pin_length / 2}]
place_run $bottom $bottom_y [expr {$spine_center - $bottom_span / 2}] [expr {$spine_center + $bottom_span / 2}] M5

# top edge at the same density: ahb-lite and its clock and reset on the spine,
# the reload link to their left and the write-through link to their right
set top_y [expr {$die_height - $pin_length / 2}]
set fabric [ports {hresetn hclk ahb_*}]
set reload [ports {rl_valid rl_ready rl_last rl_addr* rl_data*}]
set write_through [ports {wt_valid wt_ready wt_addr* wt_be* wt_data*}]
set fabric_left [expr {$spine_center - [llength $fabric] * $spacing / 2}]
set fabric_right [expr {$spine_center + [llength $fabric] * $spacing / 2}]
place_run $reload $top_y [expr {$fabric_left - [llength $reload] * $spacing}] [expr {$fabric_left - $spacing}] M5
place_run $fabric $top_y $fabric_left $fabric_right M5
place_run $write_through $top_y [expr {$fabric_right + $spacing}] [expr {$fabric_right + [llength $write_through] * $spacing}] M5

# core clock and reset at the top-right corner, where the core's clock spine drops in
place_run clk $top_y [expr {$die_width - 2.0}] [expr {$die_width - 1.0}] M7
place_run rst_n $top_y [expr {$die_width - 4.0}] [expr {$die_width - 3.0}] M7

# scan chains enter on the left and leave on the right, in the channel
set quad_boxes {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "l1d_quad"} {
        lappend quad_boxes [$inst getBBox]
    }
}
set channel_bottom [tcl::mathfunc::max {*}[lmap box $quad_boxes {
    expr {[$box yMax] < [$die yMax] / 2 ? [ord::dbu_to_microns [$box yMax]] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $quad_boxes {
    expr {[$box yMin] > [$die yMax] / 2 ? [ord::dbu_to_microns [$box yMin]] : $die_height}}]]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
place_column [ports {scan_en scan_in*}] [expr {$pin_length / 2}] $channel_middle
place_column [ports scan_out*] [expr {$die_width - $pin_length / 2}] $channel_middle

# every signal port has a place
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
