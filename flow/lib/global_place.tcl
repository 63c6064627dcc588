set input 2_scan.odb
source flow/lib/open.tcl

# port buffers; scan_en is under case analysis, which buffer_ports passes over
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] \
    -buffer_name scan_en_buffer
source flow/lib/groups.tcl

# Partial blockages hold areas to a lower density in global placement only.
# The detailed placer treats them as full blockages, so they go again before
# the cells are legalized.
if {[info exists place_density_limits]} {
    foreach limit $place_density_limits {
        lassign $limit left bottom right top percent
        create_blockage -region [list $left $bottom $right $top] -max_density $percent
    }
}

# timing-driven placement, whose repair adds buffers that may join a group
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/lib/groups.tcl
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# chains by location, now that the flops have one
source flow/lib/scan_stitch.tcl
global_connect

estimate_parasitics -placement
set cells_legal 0
source flow/lib/checks.tcl
report_worst_slack -max
report_tns
write_db $out/3_global_place.odb
