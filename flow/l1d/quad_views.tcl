set block l1d_quad
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
source flow/$block/setup.tcl
source flow/lib/kit.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
file mkdir $views

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
if {$corner ne "none"} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [concat [kit_libs LVT $code] [kit_libs SLVT $code] $sram_libs] {
        read_liberty $lib
    }
}
read_db $source

# abstract, with every layer that the block routes on blocked whole
if {$corner eq "none"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    exit
}

# The model must not count the port driver into its arcs, so the block's
# set_driving_cell is passed over here.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc flow/$block/$block.sdc
estimate_parasitics -placement

# Before its clock tree is built, the block is modelled with an ideal clock.
# write_timing_model still measures an insertion delay on the unbuffered clock
# nets (about 680 ps), which the top would subtract from every output arc, so
# those groups are left out. A block with a tree keeps them and its arcs
# count from the clock pin.
set clock_tree_built [regexp {[4-6]_\w+\.odb$} $source]
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set model $views/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $model
if {!$clock_tree_built} {
    set file [open $model]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0 && ![string match *_clock_tree_path* [join $group]]} {
                lappend kept {*}$group
            }
            continue
        }
        lappend kept $line
    }
    set file [open $model w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
