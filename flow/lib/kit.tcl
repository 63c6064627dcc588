set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_names {fakeregfile_128x64 fakeram7_128x64}
set sram_lefs {}
set sram_libs {}
foreach name $sram_names {
    lappend sram_lefs $platform_dir/lef/$name.lef
    lappend sram_libs $lib_dir/$name.lib
}

# cell libraries by flavor and corner
proc kit_libs {flavor corner} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
}

# Mapping and repair leave out the weakest cells and the flops without a scan
# twin. Scan flops come only from the scan swap, clock gates only from their
# rtl wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# Hold repair alone may use the delay cells, which the list above bars. One
# HB4xp67 takes the place of three to five BUFx2 behind an input register.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
