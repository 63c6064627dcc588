set input 2_scan.odb
source flow/lib/open.tcl

# port buffers; scan_en is under case analysis, which buffer_ports passes over
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] \
    -buffer_name scan_en_buffer
source flow/lib/groups.tcl

# timing-driven placement, whose repair adds buffers that may join a group
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/lib/groups.tcl

# chains by location, now that the flops have one
source flow/lib/scan_stitch.tcl
global_connect

estimate_parasitics -placement
set cells_legal 0
source flow/lib/checks.tcl
report_worst_slack -max
report_tns
write_db $out/3_global_place.odb
