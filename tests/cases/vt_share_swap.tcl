# A placed quadrant with every other LVT logic cell swapped for its SLVT twin,
# which puts about half of the cells on SLVT.
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set swap 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
        continue
    }
    set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
    if {$twin ne "NULL" && [incr swap] % 2} {
        $inst swapMaster $twin
    }
}
write_db $::env(BAD_ODB)
