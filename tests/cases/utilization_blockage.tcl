# A placed quadrant whose free area a hard placement blockage has cut to its
# top fifth, so that its cells fill more than the start utilization.
read_db $::env(GOOD_ODB)
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
odb::dbBlockage_create $block_db [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height * 4 / 5}]
write_db $::env(BAD_ODB)
