source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# liberty by corner; the srams have only a typical view, which serves both
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
    foreach lib [concat [kit_libs LVT $code] [kit_libs SLVT $code] $sram_libs] {
        read_liberty -corner $corner $lib
    }
}
