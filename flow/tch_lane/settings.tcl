# outline
# the top is floorplanned around the published lane, so its core stays at
# this size while the netlist changes; the die plan's own solution is still
# printed by the floorplan for comparison. The die plan counts the macros at
# the target utilization too, and the first routed lane at 1383.48 um left
# its standard cells at 56.4% of the rows free to them (484,920 um2 in
# 859,235 um2), so the core is 20 rows lower: the same cells then take about
# 62%, and the top's corridor gets the 75.6 um for a routing channel under
# its SRAM row.
set lane_core_size {959.52 1307.88}

# routing
# sign-off's slow corner reads about 0.1 ns less setup slack than the flow's
# extraction, so the repair on extracted wires aims past that
set routed_setup_margin 0.15
