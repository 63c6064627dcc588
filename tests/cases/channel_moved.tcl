# A placed top with the lower left quadrant moved 6 um down, which widens the
# channel on the left from 8 um to 14 um.
read_db $::env(GOOD_ODB)
set quadrant [[ord::get_db_block] findInst u_quad1]
lassign [$quadrant getLocation] x y
$quadrant setPlacementStatus PLACED
$quadrant setLocation $x [expr {$y - 6000}]
$quadrant setPlacementStatus FIRM
write_db $::env(BAD_ODB)
