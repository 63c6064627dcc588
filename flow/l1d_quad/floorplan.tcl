set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054

# The sram pins sit on a 0.144 um grid starting 0.060 above the macro origin,
# so every macro y is a multiple of 0.048 to put them on the M4 tracks.
proc on_grid {value pitch {origin 0}} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# data arrays in columns A to D from the outer edge, each facing its channel
set data_width 8.36
set data_height 33.6
set column_x(A) $core_left
set column_x(B) [on_grid [expr {$column_x(A) + $data_width + $channel_width}] $site_width $core_left]
set column_x(C) [expr {$column_x(B) + $data_width}]
set column_x(D) [on_grid [expr {$column_x(C) + $data_width + $channel_width}] $site_width $core_left]
set column_orient {A MY B R0 C MY D R0}
set column_of {even,0 A even,1 B odd,0 C odd,1 D}

# Rows hold local banks 0, 2, 1, 3 from the bottom, so the two banks that feed
# one half select (0 and 2, 1 and 3) sit next to each other.
set row_gap 0.96
set row_of_bank {0 0 2 1 1 2 3 3}
set row_y0 [on_grid $core_bottom 0.048]

foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {u_channel_(even|odd)[./]u_way([01])_bank([0-3])} [$inst getName] -> channel way bank]} {
        error "data array [$inst getName] has no channel, way and bank in its name"
    }
    set column [dict get $column_of $channel,$way]
    set y [expr {$row_y0 + [dict get $row_of_bank $bank] * ($data_height + $row_gap)}]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] \
        -orientation [dict get $column_orient $column] -exact
}

# Tag arrays against column D at mid height, pins toward the logic region.
# The lowest pin of the upper array is 0.048 um above its edge, so the arrays
# are kept apart by the same gap as the data rows. Abutted, the wire to that
# pin was the last marker left to the router.
set tag_height 21.6
set tag_x [expr {$column_x(D) + $data_width}]
set tag_y0 [on_grid [expr {($core_bottom + $core_top - $row_gap) / 2 - $tag_height}] 0.048]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
        continue
    }
    if {![regexp {u_copy([01])} [$inst getName] -> copy]} {
        error "tag array [$inst getName] has no copy in its name"
    }
    place_macro -macro_name [$inst getName] -location [list $tag_x [expr {$tag_y0 + $copy * ($tag_height + $row_gap)}]] \
        -orientation MY -exact
}

# Each channel holds only the logic of its bank channel: an exclusive region
# between the two columns that face it, for the cells of that channel unit.
set channel_unit {c1 u_channel_even c2 u_channel_odd}
set channel_edges [list c1 [list [expr {$column_x(A) + $data_width}] $column_x(B)] \
    c2 [list [expr {$column_x(C) + $data_width}] $column_x(D)]]
foreach {channel unit} $channel_unit {
    lassign [dict get $channel_edges $channel] left right
    set region [odb::dbRegion_create $block_db $channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [$core yMin] [ord::microns_to_dbu $right] [$core yMax]
    set group [odb::dbGroup_create $region $channel]
    foreach inst [$block_db getInsts] {
        if {[string match $unit/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
}
