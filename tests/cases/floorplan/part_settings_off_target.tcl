# Partition settings off the floorplan targets

set design regen_part
set utilization 0.60
set aspect_ratio 1.5
set signal_layers {Metal2 TopMetal1}
set pin_layers {Metal4 TopMetal1}
