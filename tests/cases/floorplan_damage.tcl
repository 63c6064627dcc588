# A placed quadrant with three faults that scripts/check_floorplan.tcl must
# report: a data array turned upright in a mirrored column, a result pin moved
# to the north edge on M5, and one scan flop cut out of its chain.
read_db $::env(GOOD_ODB)
set block_db [ord::get_db_block]

set array [$block_db findInst u_channel_even/u_way0_bank0.u_macro]
$array setPlacementStatus PLACED
$array setOrient R0
$array setPlacementStatus FIRM

set pin [lindex [[$block_db findBTerm {res0_data[0]}] getBPins] 0]
foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
}
odb::dbBox_create $pin [[$block_db getTech] findLayer M5] 50000 140376 50024 140400

foreach inst [$block_db getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
