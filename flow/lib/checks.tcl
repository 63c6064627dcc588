# The run stops on an unconstrained endpoint, a constraint that names nothing,
# an illegal macro or an unconnected supply.
if {![check_setup -verbose]} {
    error "timing setup is incomplete"
}

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set grid [[$block_db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not fixed inside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

foreach inst [$block_db getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# cells reach the rails only once they are legal
set grid_check {}
if {!$cells_legal} {
    set grid_check -floorplanning
}
check_power_grid -net VDD {*}$grid_check
check_power_grid -net VSS {*}$grid_check
