# floorplan
# the command column takes the width that the area limit leaves once the
# corridor is as low as the SRAM row allows, so the channels between the
# lanes are kept narrow and the flop band under each SRAM is 24 um
set lane_channel 10.08
set lane_gap 0.96
set corridor_channel 4.0
set macro_band 24.0
set north_pin_span 300.0

# placement and global routing
# the corridor carries the east-west wiring on Metal3 and Metal5 alone, so
# the global router keeps most of their tracks
set place_density 0.70
set routing_adjustment {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# routing
set lane_metal5_adjustment 0.5

# clock tree
# the command FIFO entries sit densely in the column, and leaves of 50 um
# left some of their clock pins over the sign-off slew limit
set cts_cluster_diameter 30
