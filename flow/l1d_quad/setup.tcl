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

# The port registers of about 1,050 pins sit in the strip along the spine
# edge, and their hold buffers join them after the tree. Filled to 55 to 73%
# there, the strip kept 1,951 router markers after nine rounds, so global
# placement fills it to at most 45%.
set place_density_limits {{87.0 0 99.144 140.4 45}}

# Over the srams only M5 and M6 are free, and the results of both channels
# cross column D on M6. With 15% of every layer in reserve the route had not
# converged after 50 rounds, nor after 20 with 10% of M5, so M5 keeps 5% and
# M6 none.
set route_layer_adjustments {M2-M4 0.15 M5 0.05 M6 0.0}
