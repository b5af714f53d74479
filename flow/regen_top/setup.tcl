# Top settings

set design regen_top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {regen_part}
set keep_instances {u_ctrl u_chipsynth u_issuer}
set clock_period 8.6805

# Constraints
set excused_endpoints {}

# Floorplan
set spine_height 560.0
set spine_utilization 0.55
set partition_gap 20.16
# Give each macro pair's pin channel 100 um
# The tables' two rows of about 200 pins each overflowed the horizontal
# layers at the mouth of a 60 um channel.
set channel_height 100.0
set signal_layers {Metal2 TopMetal1}
# Stop the detailed router after 14 iterations, with one antenna round
# In route-5 the first 14 took the top from 37,670 violations to 45 in 45
# minutes, and the other 50 spent 1.9 hours on one spot over the path table
# and still left 11. Each antenna round reruns the router on that spot.
set route_end_iter 14
set antenna_rounds 1
set pin_layers {Metal4 Metal3}

# Placement
# The root clock gates sit at the west clock pins, so that the gated trees
# start at the root. Left to the placer, each gate was reached through the
# free tree's own levels and its registers came 1.6 ns later than the free
# ones.
set place_density 0.60
set root_gates_at_ports 1
set setup_margin 0.10
