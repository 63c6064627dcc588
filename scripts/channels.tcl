set limit 12.0

# A plain channel is the gap between two quadrants stacked on one side of the
# spine. The spine between the columns holds logic and is reported only.
if {[catch {
    set database $::env(CHANNEL_DB)
    if {![file isfile $database]} {
        error "missing database $database"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block_db [[$db getChip] getBlock]
    set units [$block_db getDbUnitsPerMicron]

    set quadrants {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] eq "l1d_quad"} {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                error "[$inst getName] is not placed"
            }
            lappend quadrants $inst
        }
    }
    if {[llength $quadrants] != 4} {
        error "[llength $quadrants] quadrants placed, 4 expected"
    }

    set channels {}
    set spines {}
    foreach lower $quadrants {
        foreach upper $quadrants {
            if {$upper eq $lower} {
                continue
            }
            set below [$lower getBBox]
            set above [$upper getBBox]
            set overlap_x [expr {min([$below xMax], [$above xMax]) - max([$below xMin], [$above xMin])}]
            set overlap_y [expr {min([$below yMax], [$above yMax]) - max([$below yMin], [$above yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                error "[$lower getName] overlaps [$upper getName]"
            }
            if {$overlap_x > 0 && [$above yMin] >= [$below yMax]} {
                lappend channels [list [expr {double([$above yMin] - [$below yMax]) / $units}] \
                    [$lower getName] [$upper getName]]
            }
            if {$overlap_y > 0 && [$above xMin] >= [$below xMax]} {
                lappend spines [expr {double([$above xMin] - [$below xMax]) / $units}]
            }
        }
    }
    if {[llength $channels] != 2} {
        error "[llength $channels] stacked quadrant pairs found, 2 expected"
    }
} error]} {
    puts "FAIL channels: $error"
    exit 1
}

set widest [lindex [lsort -real -index 0 $channels] end]
set passed [expr {[lindex $widest 0] <= $limit}]
set widths [join [lmap channel $channels {format "%.2f um between %s and %s" {*}$channel}] ", "]
set spine [expr {[llength $spines] ? [format "%.2f" [tcl::mathfunc::min {*}$spines]] : "none"}]
puts "[expr {$passed ? {PASS} : {FAIL}}] channels: $widths (limit [format %.0f $limit] um), spine $spine um"
exit [expr {!$passed}]
