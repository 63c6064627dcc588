set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set edge_x [ord::dbu_to_microns [$die xMax]]
set core [$block_db getCoreArea]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + 0.5}]
set top [expr {[ord::dbu_to_microns [$core yMax]] - 0.5}]
set middle [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2}]

proc bits {name first last} {
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

proc bus {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend found [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
}

# Results leave from the half of the block whose channel rows produce them: bits
# 127 to 0 from the lower rows and 255 to 128 from the upper ones. Write bytes
# enter beside the rows they feed, each byte enable next to its byte.
proc results {first last} {
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend names "res0_data\[$index\]" "res1_data\[$index\]"
    }
    return $names
}

proc write_bytes {first last} {
    set names {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        lappend names "wr_be\[$byte\]" {*}[bits wr_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
    return $names
}

# south to north along the spine edge, the clock pin in the middle
set lower [concat \
    [results 0 127] \
    [write_bytes 0 15] \
    rd0_valid [bus rd0_set] [bus rd0_tag] [bus rd0_bank_mask] [bus rd0_offset] [bus rd0_size] \
    wr_valid [bus wr_kind] [bus wr_set] wr_select wr_way wr_half [bus wr_bank] \
    [bus res0_hit] [bus res0_perr]]
set upper [concat \
    rst_n scan_en [bus cfg_way_disable] \
    [bus res1_hit] [bus res1_perr] \
    [bus wr_tag] wr_poison \
    rd1_valid [bus rd1_set] [bus rd1_tag] [bus rd1_bank_mask] [bus rd1_offset] [bus rd1_size] \
    [write_bytes 16 31] \
    [results 128 255]]

# Each chain enters and leaves the block beside the band of rows it covers.
set half_chains [expr {[llength [dict get $scan_chains clk]] / 2}]
for {set chain [expr {$half_chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) / $half_chains * [llength $lower])}]
    set lower [linsert $lower $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set band [expr {$chain + $half_chains}]
    set at [expr {round(($chain + 0.5) / $half_chains * [llength $upper])}]
    set upper [linsert $upper $at "scan_in\[$band\]" "scan_out\[$band\]"]
}

set placed [concat $lower clk $upper]
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place in the pin order"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "the pin order names a port twice"
}

# power straps on the pin layers, to be kept clear
set straps {}
foreach net [$block_db getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $pin_layers} {
                lappend straps [list [[$box getTechLayer] getName] \
                    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}

# track grid and pin shape of each layer: offset, pitch, width
set track {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set pin_length 0.24

proc clear_of_straps {layer y width} {
    global straps
    foreach strap $straps {
        lassign $strap strap_layer low high
        if {$strap_layer eq $layer && $y + $width > $low - 0.1 && $y - $width < $high + 0.1} {
            return 0
        }
    }
    return 1
}

proc next_track {layer y} {
    global track
    lassign [dict get $track $layer] offset step width
    set y [expr {$offset + ceil(($y - $offset) / $step - 1e-6) * $step}]
    while {![clear_of_straps $layer $y $width]} {
        set y [expr {$y + $step}]
    }
    return $y
}

# Pins alternate between M4 and M6 and rise strictly in y, an order that a
# mirrored placement of the block (MY) leaves unchanged. A pin whose layer is
# blocked by a strap near its place takes the other layer.
proc place_side {names from to} {
    global track pin_length edge_x pin_layers
    set pitch [expr {($to - $from) / [llength $names]}]
    set last_y -1e9
    set last {M4 -1e9 M6 -1e9}
    set index 0
    foreach name $names {
        set target [expr {max($from + ($index + 0.5) * $pitch, $last_y + 0.01)}]
        set choice {}
        foreach layer [list [lindex $pin_layers [expr {$index % 2}]] [lindex $pin_layers [expr {1 - $index % 2}]]] {
            set step [lindex [dict get $track $layer] 1]
            lappend choice $layer [next_track $layer [expr {max($target, [dict get $last $layer] + 2 * $step)}]]
        }
        lassign $choice layer y other_layer other_y
        if {$y - $other_y > 0.3} {
            set layer $other_layer
            set y $other_y
        }
        set width [lindex [dict get $track $layer] 2]
        place_pin -pin_name $name -layer $layer -location [list $edge_x $y] \
            -pin_size [list $pin_length $width] -force_to_die_boundary
        dict set last $layer $y
        set last_y $y
        incr index
    }
}

place_side $lower $bottom [expr {$middle - 0.2}]
place_side $upper [expr {$middle + 0.2}] $top

place_pin -pin_name clk -layer M6 -location [list $edge_x [next_track M6 [expr {$middle - 0.1}]]] \
    -pin_size [list $pin_length [lindex [dict get $track M6] 2]] -force_to_die_boundary
