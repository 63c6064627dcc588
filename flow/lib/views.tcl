set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
set views $out/views
source flow/$block/setup.tcl
source flow/lib/kit.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
file mkdir $views

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
if {$corner ne "none"} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [concat [kit_libs LVT $code] [kit_libs SLVT $code] $sram_libs] {
        read_liberty $lib
    }
    foreach name $blackboxes {
        read_liberty $::env(BUILD)/$name/views/${name}_$corner.lib
    }
}
read_db $out/6_final.odb

# abstract, with every layer that the block routes on blocked whole
if {$corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    exit
}

# The port driver would be counted into every arc of the model (about 25 ps),
# so set_driving_cell is passed over here.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/lib/parasitics.tcl
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
