set input 3_global_place.odb
source flow/lib/open.tcl

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/lib/report_place.tcl
write_db $out/3_place.odb
