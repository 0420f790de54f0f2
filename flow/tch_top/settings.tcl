# floorplan
# the lanes stand in a row with their pin edges facing the command column,
# which holds the top's cells, its three SRAMs stacked at the north and the
# vector pipeline. A channel under the die's north edge takes the north
# pins' wires round the SRAM stack, and one between the SRAMs the bands'
# wires. The north pins lie over the column beside the stack.
set lane_gap 0.96
set macro_band 24.0
set sram_channel 20.0
set north_channel 40.0
set north_pin_gap 20.0

# vector pipeline
# the bus enters and leaves on Metal5 level with the column's free rows
# below the SRAM stack; the first and last stages stand at the column's
# edges, the middle one between them
set vec_pin_layer Metal5
set vec_pin_span 600.0
set vec_side_width 120.0
set vec_middle_width 200.0

# placement and global routing
# the column is filled to the target utilization, and a placement density
# below it spread the command FIFO entries up beside the SRAM stack, where
# their read wires crowded round the request log (5,870 tracks of overflow
# at 0.70, 596 at 0.80). With 28.80 um channels and strips the column is
# 693.60 um wide at FIFO_DEPTH 18, and 0.80 left 2,324 tracks of overflow
# at placement, most of them beside the request log, against 175 at 0.85.
set place_density 0.85
set routing_adjustment {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set lane_metal5_adjustment 0.5
set channel_metal2_adjustment 0.15
# the router applies a region's adjustment to the whole tracks that the
# layer's own has left and rounds down, and 12% on top of 15% leaves the
# same tracks as 30% did on every edge of 5 to 15 Metal2 tracks
set dense_metal2_adjustment 0.12

# lane buses
# a bus that reaches several lanes gets one strong buffer at each side of
# the column
set lane_bus_buffer sg13g2_buf_8

# repair
# the lanes' outputs drive the long Metal5 runs to the column, which
# extraction finds heavier than the flow's estimate: sign-off read one lane
# pin 1.8 fF over its limit of 300 fF, and at FIFO_DEPTH 20 a repair buffer
# 23.7 fF over it and a command FIFO clock gate's enable 0.06 ns over the
# slew limit, so repair keeps margins
set design_repair_margins {-cap_margin 25 -slew_margin 10}

# shift
# sign-off's shift mode read an output 0.18 ns short of hold at the slow
# corner, the core reset 0.12 ns short of removal and the Gray pointer into
# its synchronizer 0.13 ns short of hold at the fast corner, between the
# two trees, which the functional repair does not see (constraints)
set shift_hold_margin 0.25
# a margin of 0.25 ns on the south buses as well put a hold buffer on most
# of their pins, which crowded the port band and left 110 router shorts on
# Metal5 above it; they missed by 4 ps at most at 0.03 ns. With the scan
# clock lead at 0.3 ns two pe_rx bits into lanes 1 and 2 missed by 9 ps in
# flat timing at 0.03 ns.
set south_hold_margin 0.06
# the command group's sample flops take the scan clock behind the rx_clk
# tree's lead (scan clock balance below), and flat timing read
# pe_cmd_ck[14] 0.018 ns short of hold in shift at the fast corner, 0.173 ns
# below its functional slack at sign-off
set command_hold_margin 0.15

# vector outputs
# flat timing read vec_out[188] at +0.062 ns on sign-off's extraction, where
# the flow's own read it beyond the routed setup margin, because its last
# stage's clock arrives 0.2 ns after the die's mean (constraints)
set vec_out_setup_margin 0.25

# scan
# the top's trees are named by their clock muxes; the chains begin and end
# on the core clock's, whose clock times the scan ports
set scan_home_tree u_core_clock_mux.u_mux

# scan enable
# the top's leaves drive lane pins and antenna diodes across long wires,
# and buf_2 leaves left a lane's scan_en pin over its slew limit
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock tree
# the command FIFO entries sit densely in the column, and leaves of 50 um
# left some of their clock pins over the sign-off slew limit
set cts_cluster_diameter 30
# spacing rule on the roots of the trees
# the tree builder rules every level here, since the lanes' views carry
# clock tree paths and cover most of the core. That put 1,027 nets on the
# rule, and once the blind antenna diodes had left the port band the
# column's upright tracks could not take them (3,347 congested edges). On
# the upper half the ECO's reroute still gave up the rule of 14 nets, lane
# clock feeds among them. The roots keep it, and the route stage rules the
# lane clock nets.
set cts_apply_ndr root_only
set scan_clock_buffer sg13g2_buf_8
# clock wires across the SRAMs (trees): a load moves to a buffer within
# reach whose arrival lies within the window of its driver's
set sram_crossing_window 0.05
set sram_crossing_reach 150.0
# lane clocks (trees): a lane pin further than the reach from its driver
# gets a driver of its own, fed from lane_clock_levels higher in the tree
set lane_clock_reach 100.0
# rx_clk stays on the shared net: a far lane's rx_clk fed one level up came
# 0.13 ns early, and taken later its south inputs needed 507 hold buffers in
# shift
set lane_clock_split_pins {clk_core}
set lane_clock_levels 1
set lane_clock_buffer sg13g2_buf_16
set lane_clock_delay_cell sg13g2_buf_2
# trims on the arrivals of flat timing: with lane 0 trimmed, lane 3 took
# clk_core 0.094 ns before lanes 1 and 2, about one sg13g2_buf_8
set lane_clock_trims {u_lane0 {clk_core sg13g2_buf_8} u_lane3 {clk_core sg13g2_buf_8}}

# ECO
# sign-off's extraction read a map read-back path 0.27 ns short of setup
# where the flow's estimate showed +0.43 ns, so the routed top is repaired
# on extracted wires too. At a margin of 0.15 ns sign-off still read the
# command FIFO read-index paths 0.15 ns short, 0.27 ns below the flow's own
# extraction.
set routed_setup_margin 0.45
# shift hold, the ECO's last timing step: the south inputs' floor is the
# target of +0.03 ns in flat timing and the gap between the lane view and
# flat timing at those pins, up to 0.175 ns at u_lane2/pe_rx_data[5] once
# the near lanes' clock nets were short (0.088 ns in Release 1.5). The other
# ends keep no margin: at 0.03 ns the repair put 84 buffers on the command
# capture's scan hops, which flat timing had met.
set shift_repair_hold_margin 0.0
set shift_south_floor 0.2
set scan_mode_buffer sg13g2_buf_8
set eco_cap_margin 40
# sign-off takes 12% more capacitance at the slow corner than the flow's
# nominal extraction, and read two repair buffers 1% over their limits
set routed_design_margins [list -cap_margin $eco_cap_margin -slew_margin 10]
# At FIFO_DEPTH 18 sign-off read the register port's read data 0.052 ns
# short of setup and one of its flop inputs at 2.52 ns of slew against
# 2.507 ns, where the last repair on the scaled wires had left +0.100 ns:
# its last gate, a nand3_1, drives 133 fF at 1.8 ns of slew, and small
# differences in the wire's load move it far. The top's last repair keeps
# more in hand there. Flat timing once read the same read data at -0.005 ns
# against sign-off's +0.150 ns, on a layout whose ECO rerouted on other
# capacities than the route stage's; with the same capacities flat timing
# left every path at +0.21 ns or more at this margin.
set scaled_setup_margin 0.25
set slow_slew_margin 10

# scan clock balance
# the lead is taken from the lane view (trees). In Release 1.5 it was set
# to 0.3 ns while lane 0 and 3 took clk_core 0.08 ns after lanes 1 and 2.
set scan_balance_step 0.1
set scan_balance_max 12
set scan_balance_buffer sg13g2_buf_2

# repair buffers
# the top's repair buffers stand in the column, the channels and the edge
# strips and drive nets that cross lanes or reach far ports. After routing,
# sign-off read two sg13g2_buf_1 left by repair at 305 and 314 fF against
# their limit of 300 fF, so the top's repairs start at sg13g2_buf_2.
lappend dont_use sg13g2_buf_1

# buffers in the channels and strips
# the check allows 45 um2 of buffer and delay cells in any three rows across
# a channel or strip, delay cells at 0.4 of their area; the flow spreads them
# to 40 um2, which leaves room for a cell that legalization shifts by a row
set channel_buffer_rows 3
set channel_buffer_target 40.0
set channel_delay_weight 0.4

# second straps at the column's edges
# a net whose rows within narrow_span of a lane edge of the column lie
# further than strap_reach from its nearest stack gets one more strap
# there. The channels and strips have a fixed pattern of their own
# (power grid). A second strap of each net in every span of the outline of
# Release 1.4, with the channels' cells spread one to a row, left the
# router 7,839 violations in its 20.16 um channels.
set narrow_span 40.0
set strap_reach 12.5
# a buffer further than this from the box of its pins is moved back (eco.tcl), um
set stranded_reach 50.0
# cuts across each via stack from the rails to the TopMetal1 straps (pdn.tcl)
set top_strap_cuts 3
