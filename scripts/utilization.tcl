set block $::env(BLOCK)
set limit 54.0

# Cell area counts every standard cell but fill. The free area is the row
# area, which the floorplan already cut around macros and their halos, less
# what hard placement blockages cover of it.
proc utilization {database} {
    if {![file isfile $database]} {
        error "missing database $database"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block_db [[$db getChip] getBlock]
    if {[$block_db getRows] eq ""} {
        error "$database has no rows"
    }
    set units [expr {double([$block_db getDbUnitsPerMicron]) ** 2}]

    set cell_area 0.0
    set cells 0
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "$database holds unplaced cell [$inst getName]"
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }

    set free_area 0.0
    set blockages {}
    foreach blockage [$block_db getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend blockages [$blockage getBBox]
        }
    }
    foreach row [$block_db getRows] {
        set box [$row getBBox]
        set area [expr {double([$box dx]) * [$box dy]}]
        foreach blocked $blockages {
            set width [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
            set height [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area - double($width) * $height}]
            }
        }
        set free_area [expr {$free_area + $area}]
    }
    odb::dbDatabase_destroy $db
    return [list [expr {100.0 * $cell_area / $free_area}] $cells [expr {$cell_area / $units}] [expr {$free_area / $units}]]
}

if {[catch {
    lassign [utilization $::env(PLACED_DB)] placed cells cell_area free_area
    lassign [utilization $::env(FINAL_DB)] final
} error]} {
    puts "FAIL utilization $block: $error"
    exit 1
}

# The start figure bounds the placed density, since the tree and repair add
# cells after it. The final figure is reported only.
set passed [expr {$placed <= $limit}]
puts [format "%s utilization %s: %.1f%% at placement (%d cells, %.0f of %.0f um2 free), %.1f%% at final (limit %.0f%% at placement)" \
    [expr {$passed ? {PASS} : {FAIL}}] $block $placed $cells $cell_area $free_area $final $limit]
exit [expr {!$passed}]
