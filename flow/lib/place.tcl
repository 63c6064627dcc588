set input 3_global_place.odb
source flow/lib/open.tcl

# Under case analysis scan_en is a constant, which repair passes over, yet its
# net must still meet slew when it switches in shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100
source flow/lib/groups.tcl

# Cells that global placement left over a macro or in a channel they do not
# belong to may have to cross a macro column to reach a legal row.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 520}
optimize_mirroring
check_placement -verbose
global_connect
set cells_legal 1
source flow/lib/checks.tcl

write_db $out/3_place.odb
write_def $out/3_place.def

estimate_parasitics -placement
source flow/lib/report_place.tcl
