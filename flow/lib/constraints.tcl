# A name in the constraints that matches nothing stops the run.
utl::redirectStringBegin
set failed [catch {read_sdc flow/$block/$block.sdc} result]
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {$failed} {
    error $result
}
if {[regexp {STA-0366|not found} $sdc_messages]} {
    error "the constraints name an object that does not exist"
}
