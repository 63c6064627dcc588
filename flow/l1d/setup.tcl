# synthesis
set clock_period 1111
set blackboxes {l1d_quad}
set keep_modules {}

# floorplan
set routing_layers {M1 M7}
set pin_layers {M5 M7}
set macro_halo 1.08
set spine_width 55.0
set channel_height 8.0
set strip_height 16.0

# The die is two quadrant columns either side of the spine, and two quadrant
# rows with the channel between them and a strip at each edge. Its width is a
# whole number of sites and of M5 and M7 pitches (1.728 um), its height a
# whole number of rows. The core stops four rows short of the top and bottom
# edges, so that the supply straps end clear of the edge pins.
set quad_view $::env(BUILD)/l1d_quad/views/l1d_quad.lef
if {[file exists $quad_view]} {
    set view [open $quad_view]
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $view] -> quad_width quad_height
    close $view
    set die_width [expr {ceil((2 * $quad_width + $spine_width) / 1.728) * 1.728}]
    set die_height [expr {ceil((2 * ($quad_height + $strip_height) + $channel_height) / 0.27) * 0.27}]
    set die_area [list 0 0 $die_width $die_height]
    set core_area [list 0 1.08 $die_width [expr {$die_height - 1.08}]]
}

# scan
set scan_chains {clk {32 33 34 35 36 37 38} hclk {39}}
set synchronizer_stages {*_sync.stage1_reg *_sync.stage2_reg u_core_reset.* u_fabric_reset.*}

# placement
set place_density 0.60

# global routing reserve
set route_layer_adjustments {M2-M7 0.15}
