set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC)
source flow/$block/setup.tcl
source flow/lib/kit.tcl
source $platform_dir/liberty_suppressions.tcl

foreach lib [concat [kit_libs LVT SS] [kit_libs SLVT SS] $sram_libs] {
    read_liberty $lib
}
foreach name $blackboxes {
    read_liberty $::env(BUILD)/$name/views/${name}_slow.lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# constraints as sign-off reads them, clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

file mkdir [file dirname $written]
write_sdc -no_timestamp $written.body
set file [open $written.body]
set body [read $file]
close $file
file delete $written.body

set file [open $written w]
puts $file "# written by scripts/handoff_sdc.tcl from flow/$block/$block.sdc, mode $mode, on $out/6_final.odb"
puts $file "# with its SPEF at the slow corner; the reasons for its exceptions are given in flow/$block/$block.sdc"
puts -nonewline $file $body
close $file
puts "$written: [llength [split $body \n]] lines"
