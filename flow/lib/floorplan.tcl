set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
source flow/$block/setup.tcl
source flow/lib/kit.tcl

# physical and timing views, netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach name $blackboxes {
    read_lef $::env(BUILD)/$name/views/$name.lef
}
source flow/lib/platform.tcl
read_verilog $out/1_synth.v
link_design $block
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
source flow/lib/constraints.tcl

# die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-[lindex $routing_layers end] -clock M4-[lindex $routing_layers end]

# macros, blockages and pins of the block
source flow/$block/floorplan.tcl

# taps and end caps; rows stop short of the macros by the halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid, then the pins in the gaps it leaves on their layers
source flow/$block/pdn.tcl
pdngen
source flow/$block/pins.tcl

# one tie cell for each constant load, placed beside it
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[join $tie_high /]] 0]

report_design_area
write_db $out/2_floorplan.odb
