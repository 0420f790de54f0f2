# threads: FLOW_THREADS, 8 by default
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 8
}

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root/flow
set build_root $root/build
set build_dir $build_root/$level
file mkdir $build_dir

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib [dict create \
  slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# inputs
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
} else {
  set netlist $build_root/$level/synth/$level.v
}
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
} else {
  set sdc_file $root/constraints/${level}_func.sdc
}
set lane_view_dir $build_root/tch_lane
set lane_lef $lane_view_dir/tch_lane.lef

# timing
set derate_late 1.05
set derate_early 0.95

# floorplan
set utilization 0.62
set macro_halo 40.0
set macro_band 30.0
set macro_gap 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# die plan, shared by both levels
# the four lanes, their channels, the edge strips for the vector bus's port
# buffers and the command column side by side make the die width, at the
# die aspect; the lanes and the port band make its height. The column's
# area is the top's rows at the target utilization, its SRAMs and their
# keep-outs, which the top's floorplan derives; the lanes' plan takes this
# estimate of it (the column at 62% times the lane height, FIFO_DEPTH 18).
# A channel or strip holds four TopMetal1 straps with five-cut stacks, two
# of each net, and the upright tracks of the buses beside them. At 28.80 um
# it has 60 tracks, of which the stacks' pads touch 24, and the 36 left
# are more than the 28 to 31 free tracks of the 20.16 um channels of
# Release 1.4, which its buses filled above the vector band.
set die_aspect 2.5
set die_area_max 7.0e6
set column_area 1.115e6
set lane_channel 28.80
set edge_strip 28.80
set south_band 15.12
set top_margin_x [expr {8 * $site_width}]
set top_margin_y $row_height
set lane_margin_x [expr {4 * $site_width}]
set lane_margin_y $row_height
# the growth is the finished cell area over the scan netlist's, measured on
# each level at FIFO_DEPTH 16 with the clock gates of Release 1.3 (lane 62.0%
# of its free rows at 1.14, top 61.6% at 1.35). The top's figure also covers
# the rows that its floorplan's estimate of the SRAM keep-outs leaves out.
# At FIFO_DEPTH 18 on the 28.80 um channels the top finished at 62.5% and
# 63.2% of its free rows at 1.34 in two runs, its route-stage hold repair
# adding 268 and 606 buffers. With the handshake engine's window queue it
# finished at 59.9% at 1.36, 63.8% at 1.30 and 61.8% at 1.33, which it takes.
switch $level {
  tch_lane {
    set area_growth 1.14
    set north_band 10.0
    set bank_channel 50.0
    set south_pin_pitch 4.32
    set signal_layers Metal2-Metal4
    # the lane has no Metal5, so Metal3 is its only horizontal layer, and
    # Metal2 carries the side channels with the pin access
    set routing_adjustment {Metal2 0.3 Metal3 0.15 Metal4 0.15}
    set scan_ports {0 1 2 3}
    set place_density 0.60
    set spare_pitch 200.0
    set spare_clock_registers {{u_regs.fifo_errors\[0\]*} {sample\[0\]*}}
  }
  tch_top {
    set area_growth 1.33
    set row_gap 2.0
    set sram_gap 20.16
    set north_pin_gap 20.0
    set vec_stage_density 0.6
    set signal_layers Metal2-Metal5
    set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
    set scan_ports {16 17 18 19}
    set place_density 0.60
    set spare_pitch 180.0
    set spare_clock_registers {{u_reg_port.fifo_error_count\[0\]*} {u_cmd_capture.sample\[0\]*}}
  }
}

# scan
set scan_chains 4
set scan_band 40.0
set scan_home_tree clk_core
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# placement
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# repair
# margins on the slew and capacitance limits, where a level needs them
set design_repair_margins {}

# clock tree
# the kit's fanout limit of 8 binds the leaves of the tree too, and hold
# into the SRAMs needs a margin of 0.1 ns
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
# An entry clock of the alignment FIFOs reaches 144 flops in the lane, placed
# by bit beside the read multiplexers, so that flops of one entry stand 100 to
# 300 um apart. Clusters of 50 um held 1.5 flops each (1,923 buffers behind
# the lane's 16 entry gates); at 150 um they hold about 3 (885 buffers).
set cts_cluster_diameter 150
# A leaf drives at most 8 clock pins within a cluster, which a buf_2 does
# with under 0.17 ns of slew; the buf_4 leaves of Release 1.2 drew 2.7 mW
# of internal power in each lane's core tree.
set cts_leaf_buffer sg13g2_buf_2
set cts_max_skew 0.15
set hold_margin 0.1

# power recovery
# cells on paths with more setup slack than this after the tree take
# smaller sizes
set recover_setup_margin 0.3

# spare-cell reserve (specification, Spare cells): a group at each point of
# a grid of the level's pitch over its rows, and more where cells lie beyond
# the reach. Of each gate: inversion, a buffer, two-input gates of both
# polarities, four-input gates for decodes and compares, an and-or, a
# multiplexer, an exclusive-or, a flop with reset on each clock (error
# counters' clk_core, then rx_clk), and a diode for antenna mends in metal.
# The 31 input pins take four ties, at most eight pins each, the kit's
# fanout limit.
set spare_group {
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2
  sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nor4_1
  sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_1 sg13g2_antennanp
}
set spare_reach 500.0
set spare_reach_cells 20
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# routing
# fill without decap cells, which break the kit's rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
# sign-off's slow corner takes 1.12 times the nominal capacitance (its
# maximum RC), and the ECO's last repair keeps 5% below the limits there
set slow_cap_scale 1.12
set scaled_setup_margin 0.1
set slow_cap_margin 5
set slow_slew_margin 0

# a level's own settings, read last
if {[file exists $flow_dir/$level/settings.tcl]} {
  source $flow_dir/$level/settings.tcl
}

# the layout tool's own commands, where the tool layer gives them
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
