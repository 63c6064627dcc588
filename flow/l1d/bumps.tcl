read_db $::env(BUMP_SOURCE)
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The core's bumps stand 35 um apart on each rail, the two rails staggered by
# half a pitch in both directions. A bump lands on one M9 strap of its rail,
# and its 16 um pad touches the strap along its width, so it is given as four
# points 4 um apart along the strap.
set bump_pitch 35.0
set pad_points {-6.0 -2.0 2.0 6.0}
set first_row {VDD 17.5 VSS 35.0}

set sources [open $::env(BUMP_FILE) w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block_db findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] < 2} {
        error "bumps: $net_name has [llength $straps] M9 straps"
    }

    set points {}
    foreach x $straps {
        for {set y [dict get $first_row $net_name]} {$y + 8.0 <= $core_top} {set y [expr {$y + $bump_pitch}]} {
            if {$y - 8.0 < $core_bottom} {
                continue
            }
            foreach offset $pad_points {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "$net_name: [llength $straps] straps, [expr {[llength $points] / [llength $pad_points]}] bumps"
}
close $sources
