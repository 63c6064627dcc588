set limit 32.0

# Fill and taps are left out, since they carry no logic.
if {[catch {
    set database $::env(VT_DB)
    if {![file isfile $database]} {
        error "missing database $database"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block_db [[$db getChip] getBlock]

    set cells 0
    set slvt 0
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        } elseif {![string match *_ASAP7_75t_L [$master getName]]} {
            error "[$inst getName] is a [$master getName], of neither LVT nor SLVT"
        }
    }
    if {$cells == 0} {
        error "$database holds no standard cell"
    }
} error]} {
    puts "FAIL slvt $::env(BLOCK): $error"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $limit}]
puts [format "%s slvt %s: %.1f%% of %d cells in %s (%d SLVT, limit %.0f%%)" \
    [expr {$passed ? {PASS} : {FAIL}}] $::env(BLOCK) $share $cells [file tail $database] $slvt $limit]
exit [expr {!$passed}]
