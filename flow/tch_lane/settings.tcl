# outline
# the top is floorplanned around the published lane, so its core stays at
# this size while the netlist changes; the die plan's own solution is still
# printed by the floorplan for comparison
set lane_core_size {959.52 1383.48}

# routing
# sign-off's slow corner reads about 0.1 ns less setup slack than the flow's
# extraction, so the repair on extracted wires aims past that
set routed_setup_margin 0.15
