set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_center [expr {$die_width / 2}]

# Quadrants in the corners, the right pair mirrored so that every spine edge
# faces the spine. Their corners stay on a 0.192 um grid, which keeps the M4
# and M6 pins on the top's tracks.
set quad_master [[ord::get_db] findMaster l1d_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]
set core [$block_db getCoreArea]
set left_x [ord::dbu_to_microns [$core xMin]]
set right_x [expr {[ord::dbu_to_microns [$core xMax]] - $quad_width}]
set lower_y [expr {ceil($strip_height / 0.192) * 0.192}]
set upper_y [expr {floor(($die_height - $strip_height - $quad_height) / 0.192) * 0.192}]
if {$upper_y - $lower_y - $quad_height < $channel_height} {
    error "floorplan: the channel between the quadrant rows is under $channel_height um"
}
place_macro -macro_name u_quad0 -location [list $left_x $upper_y] -orientation R0 -exact
place_macro -macro_name u_quad1 -location [list $left_x $lower_y] -orientation R0 -exact
place_macro -macro_name u_quad2 -location [list $right_x $upper_y] -orientation MY -exact
place_macro -macro_name u_quad3 -location [list $right_x $lower_y] -orientation MY -exact

# spine and strips, as left between the placed quadrants
set quad_boxes {}
foreach inst [$block_db getInsts] {
    if {[$inst getMaster] eq $quad_master} {
        $inst setPlacementStatus FIRM
        lappend quad_boxes [$inst getBBox]
    }
}
set spine_left [tcl::mathfunc::max {*}[lmap box $quad_boxes {
    expr {[$box xMax] < [$die xMax] / 2 ? [ord::dbu_to_microns [$box xMax]] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $quad_boxes {
    expr {[$box xMin] > [$die xMax] / 2 ? [ord::dbu_to_microns [$box xMin]] : $die_width}}]]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $quad_boxes {
    expr {[$box yMax] < [$die yMax] / 2 ? [ord::dbu_to_microns [$box yMax]] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $quad_boxes {
    expr {[$box yMin] > [$die yMax] / 2 ? [ord::dbu_to_microns [$box yMin]] : $die_height}}]]
set bottom_strip_top [tcl::mathfunc::min {*}[lmap box $quad_boxes {ord::dbu_to_microns [$box yMin]}]]
set top_strip_bottom [tcl::mathfunc::max {*}[lmap box $quad_boxes {ord::dbu_to_microns [$box yMax]}]]

# Port registers stay by their pins: the reload input and write-through head
# registers at the top of the spine, the load and store input registers and
# the response registers at the bottom. The placer keeps other cells out of a
# region, so each one reaches only 30 um into the spine and stops 4 um short
# of the edge, where the port buffers go. Fencing whole units here (gather
# buffer, queues) overflowed the global route below the top region.
proc spine_region {name box patterns} {
    set block_db [ord::get_db_block]
    set region [odb::dbRegion_create $block_db $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block_db getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "floorplan: no instance falls in $name"
    }
    puts "$name: $members instances"
}

set region_depth 30.0
set edge_band 4.0
spine_region spine_top [list $spine_left [expr {$top_strip_bottom - $region_depth}] \
    $spine_right [expr {[ord::dbu_to_microns [$core yMax]] - $edge_band}]] \
    {u_reload_link.beat_* u_write_through_queue.head_*}
spine_region spine_bottom [list $spine_left [expr {[ord::dbu_to_microns [$core yMin]] + $edge_band}] \
    $spine_right [expr {$bottom_strip_top + $region_depth}]] \
    {g_load* u_bank_conflict.* u_store_queue.input_* u_response.g_port* u_response.resp_*}
