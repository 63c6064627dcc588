add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The spine, channel and strips carry rails with light M5 and M6 straps, since
# their cells draw little and every M5 track there is wanted for the buses.
# M7 straps reach down to the spine straps; M8 and M9 form the mesh that the
# bumps feed. M9 straps of one rail are 35 um apart, so that each bump stands
# on one strap of its own rail. M8 and M9 straps are at the deck's 2 um
# maximum width, and the M8 pitch is what holds the drop over the quadrants.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.375 -pitch 8.75 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 15.5 -pitch 35.0 -offset 8.75
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The quadrant supply pins are its M6 straps. M7 stubs cross them every 5.4 um
# and rise to the M8 mesh above the quadrant.
define_pdn_grid -name quad -macro -cells l1d_quad -halo {0 0 0 0}
add_pdn_stripe -grid quad -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid quad -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid quad -layers {M7 M8}
