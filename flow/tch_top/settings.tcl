# floorplan
# the corridor's routing channel takes the height that the area limit leaves
# over the lanes, so the channels between the lanes are kept narrow and the
# flop band under each SRAM is 24 um. The column keeps the width of the first
# routed top (289.44 um), where the command FIFO registers alone needed
# 200.5 um at the target utilization. A channel of 7.8 um under the SRAM row
# left 220,761 router violations there; one of 151 um, in a scratch copy of
# 7.7 mm2, routed clean.
set lane_channel 10.08
set lane_gap 0.96
set command_column 289.44
set corridor_channel_min 60.0
set macro_band 24.0
set north_pin_span 500.0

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

# vector pipeline
# the middle stage is a band along the north edge over the column
set vec_middle_width 400.0

# scan enable
# the top's leaves drive lane pins and antenna diodes across long wires,
# and buf_2 leaves left a lane's scan_en pin over its slew limit
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# routing
# sign-off's extraction read a map read-back path 0.27 ns short of setup
# where the flow's estimate showed +0.43 ns, so the routed top is repaired
# on extracted wires too. At a margin of 0.15 ns sign-off still read the
# command FIFO read-index paths 0.15 ns short, 0.27 ns below the flow's own
# extraction.
set routed_setup_margin 0.45

# scan clock ahead of the trees
set scan_clock_buffer sg13g2_buf_8
