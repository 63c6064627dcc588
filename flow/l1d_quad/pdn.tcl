add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 straps at half the platform's pitch give each data array three pairs to
# carry its 3 mW. A pair that straddles a macro edge can reach none of its M4
# stripes, so the offset keeps every pair clear of the macro edges.
set strap_pitch 2.7
set pair_width 0.312
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
}
set best_clearance -1
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
    set clearance $strap_pitch
    foreach edge $edges {
        set start [expr {fmod($edge - $core_left - $offset + 10 * $strap_pitch, $strap_pitch)}]
        set clearance [expr {min($clearance, $strap_pitch - $start, max($start - $pair_width, 0))}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set strap_offset $offset
    }
}

# The M6 straps are the block's supply pins. The top joins them from M7, so they
# run the full width of the block, across the srams as well.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: their M4 supply stripes are tapped from every M5 strap that crosses them
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
