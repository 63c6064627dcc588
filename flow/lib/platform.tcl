source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# liberty by corner; the srams have only a typical view, which serves both,
# and a hardened block has its timing model once the block has been placed
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
    foreach lib [concat [kit_libs LVT $code] [kit_libs SLVT $code] $sram_libs] {
        read_liberty -corner $corner $lib
    }
    foreach name $blackboxes {
        set view $::env(BUILD)/$name/views/${name}_$corner.lib
        if {[file exists $view]} {
            read_liberty -corner $corner $view
        }
    }
}
