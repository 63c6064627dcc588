yosys -import

set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

file mkdir $out/reports

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# kit cells and macros as black boxes
set cell_libs [kit_libs LVT SS]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# hardened blocks come from their liberty once it exists, else from their rtl ports
set slang_args {}
foreach name [concat $sram_names $blackboxes] {
    lappend slang_args --blackboxed-module $name
}
foreach name $blackboxes {
    set view $::env(BUILD)/$name/views/${name}_slow.lib
    if {[file exists $view]} {
        read_liberty -lib $view
    }
}

# elaborate; the hierarchy is kept only where a unit must stay whole
if {[llength $keep_modules]} {
    lappend slang_args --keep-hierarchy
}
read_slang -j $::env(THREADS) --top $block --ignore-assertions {*}$slang_args {*}$::env(SYNTH_FILES)

# The frontend hands a black box's local parameters and genvars to its
# instances as overrides, which its liberty view lacks. The instances take no
# overrides, so they are dropped.
foreach name $blackboxes {
    set params {}
    foreach {match param} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$name]] {
        lappend params $param
    }
    foreach param [lsort -unique $params] {
        setparam -unset $param t:$name
    }
}
hierarchy -check -top $block
foreach name $keep_modules {
    setattr -mod -set keep_hierarchy 1 "$name*"
}

# generic synthesis; flops take the names of their rtl registers before the
# hierarchy is flattened, since flattening merges them with the ports they drive
synth -top $block -noabc
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -full
opt_clean -purge
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use_args
opt

# map for delay at the slow corner
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

# reports and netlist
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
