# synthesis
set clock_period 1111
set blackboxes {}
set keep_modules {l1d_quad_channel}

# floorplan
set die_area {0 0 100.224 140.4}
set core_area {1.08 1.08 99.144 139.32}
set utilization_target 54
set routing_layers {M1 M6}
set pin_layers {M4 M6}
set channel_width 11.016
set macro_halo 1.08

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set synchronizer_stages {}

# placement
set place_density 0.62

# Global routing keeps 15% of M2 to M4 and 10% of M5 in reserve, and none of
# M6, which is the only horizontal layer over the srams.
set route_layer_adjustments {M2-M4 0.15 M5 0.10 M6 0.0}
