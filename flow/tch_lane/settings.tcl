# outline
# the rows that the SRAMs and their keep-outs take from the core, measured on
# the routed lane with turned banks (1,255,855 um2 of core, 790,139 um2 of
# free rows)
set lane_macro_footprint 465716.0
set side_pin_gap 10.0

# power grid
# with 2.2 um straps the top dropped 0.89% on VSS at the lanes' mid-height,
# against 0.9%, at FIFO_DEPTH 14
set lane_strap_width 6.0
set lane_strap_cuts 5
set fail_log_stack_step 3

# repair
# at FIFO_DEPTH 20 sign-off read two deskew nets 0.15 ns over the slew
# limit of 2.507 ns that the flow had met
set design_repair_margins {-slew_margin 10}

# ECO
# sign-off's slow corner reads about 0.1 ns less setup slack than the flow's
# extraction, so the repair on extracted wires aims past that
set routed_setup_margin 0.15
# On extracted wires the scan data inputs of the FIFO entries and compare
# slots, whose gated clocks arrive apart, read 0.06 to 0.1 ns of hold, and a
# repair to the flow's 0.1 ns put a buf_1 on about 700 of them, which took
# the lane to 63.1% utilization. With the fail log turned, 0.05 ns in hand
# left sign-off +0.039 ns of hold into the fail log's data pins at the fast
# corner. At 0.08 ns the lane stays at 62.3% and sign-off reads about
# +0.09 ns in the functional modes.
set routed_hold_margin 0.08

# south edge
# the rows along the south pins that hold the receive sample flops
set south_band_height 30.0

# rows along the north and south edges of each SRAM's keep-out and band
set band_edge_depth 20.0
