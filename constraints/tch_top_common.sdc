# mode is func, mbist or shift, set by the mode file that sources this one

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
} else {
  create_clock -name clk_core -period 7.843 [get_ports clk_core]
  create_clock -name rx_clk -period 7.633 [get_ports rx_clk]
}
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test modes. func and mbist differ only in the level of mbist_en, which
# enters through its synchronizer: the BIST control switches between them at
# clk_core speed, so both time its paths, and no constant is set on it.
switch $mode {
  func {
    # scan is off and the clock muxes pass the functional clocks
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # scan is off and the clock muxes pass the functional clocks
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift: both clock trees carry scan_clk and the reset synchronizers are bypassed
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# drivers and loads; a block's timing views are written without the drivers
if {![info exists timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_core|rx_clk|scan_clk|scan_mode|scan_en)$} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# the layout is repaired in the functional modes alone, while shift times
# the ports against the mean scan clock arrival over both trees, and the
# crossings between the trees, whose latencies lay 0.2 to 0.3 ns apart at
# the slow corner. The layout's own timing therefore asks this much more
# hold there (shift_hold_margin, set by the flow; sign-off reads none).
# The south buses meet flops in the port band's reach, where a hold buffer
# on each of their 886 pins would crowd the band, and take a margin of
# their own (south_hold_margin).
# The command group's pins feed the top's own sample flops, which in
# shift take the scan clock behind the rx_clk tree's lead, and take a
# margin of their own (command_hold_margin).
set shift_margin [expr {[info exists ::shift_hold_margin] ? $::shift_hold_margin : 0.0}]
set hold_floor [expr {-$shift_margin}]
set south_floor [expr {[info exists ::south_hold_margin] ? -$::south_hold_margin : 0.0}]
set command_floor [expr {[info exists ::command_hold_margin] ? -$::command_hold_margin : $south_floor}]
# The vector outputs leave at the east edge, up to 1.8 mm from the
# pipeline's last stage in the column, over wires that the layout's own
# extraction reads lighter than sign-off's, and the die is timed against the
# mean arrival over the lanes' registers too, about 0.2 ns earlier than the
# top's own. The layout therefore asks these outputs for more setup
# (vec_out_setup_margin, set by the flow; sign-off reads none).
set vec_out_margin [expr {[info exists ::vec_out_setup_margin] ? $::vec_out_setup_margin : 0.0}]

if {$mode eq "shift"} {
  set scan [at_mean_arrival scan_clk]
  set_input_delay {*}$scan -max 10.0 $inputs
  set_input_delay {*}$scan -min $hold_floor $inputs
  # the layout's last hold repair in shift asks the south inputs into the
  # lanes for more (shift_south_hold_margin, set by the flow; sign-off reads
  # none)
  if {[info exists ::shift_south_hold_margin]} {
    set_input_delay {*}$scan -min [expr {$hold_floor - $::shift_south_hold_margin}] \
      [get_ports {pe_rx*_data* pe_rx*_strb*}]
  }
  set_output_delay {*}$scan -max 10.0 $outputs
  set_output_delay {*}$scan -min $hold_floor $outputs
} else {
  set core [at_mean_arrival clk_core]
  set rx [at_mean_arrival rx_clk]

  # pin electronics, south
  set samples [get_ports {pe_rx*_data* pe_rx*_strb* pe_cmd_data* pe_cmd_ck*}]
  set_input_delay {*}$rx -max 3.1 $samples
  set_input_delay {*}$rx -min $south_floor $samples
  set_input_delay {*}$rx -min $command_floor [get_ports {pe_cmd_data* pe_cmd_ck*}]
  set drive [get_ports pe_tx*]
  set_output_delay {*}$core -max 3.1 $drive
  set_output_delay {*}$core -min $south_floor $drive

  # vector bus, west in and east out
  set_input_delay {*}$core -max 3.9 [get_ports vec_in*]
  set_input_delay {*}$core -min $hold_floor [get_ports vec_in*]
  set_output_delay {*}$core -max 3.9 [get_ports {vec_out* vec_credit*}]
  set_output_delay {*}$core -max [expr {3.9 + $vec_out_margin}] [get_ports vec_out*]
  set_output_delay {*}$core -min $hold_floor [get_ports {vec_out* vec_credit*}]

  # register port, table load and scan ports, north
  # every scan chain, in the top and in the lanes, begins and ends on the
  # clk_core tree, so the scan ports take the clk_core budget here too
  set north_in [get_ports {reg_req reg_we reg_addr* reg_wdata* tbl_valid tbl_first tbl_last tbl_data* scan_in*}]
  set_input_delay {*}$core -max 3.5 $north_in
  set_input_delay {*}$core -min $hold_floor $north_in
  set north_out [get_ports {reg_ack reg_rdata* tbl_ready scan_out* mbist_done mbist_fail}]
  set_output_delay {*}$core -max 3.5 $north_out
  set_output_delay {*}$core -min $hold_floor $north_out

  # asynchronous inputs
  # raw resets reach only their own synchronizers, which assert
  # asynchronously, and mbist_en is a static request that enters its
  # synchronizer. Each is bounded by a maximum delay from the pin, and has
  # a zero input delay against its own clock, so that the layout also meets
  # the removal and hold checks that shift makes of these ports.
  set_input_delay {*}$core -max 0.0 [get_ports {core_rst_n mbist_en}]
  set_input_delay {*}$core -min $hold_floor [get_ports {core_rst_n mbist_en}]
  set_input_delay {*}$rx -max 0.0 [get_ports rx_rst_n]
  set_input_delay {*}$rx -min $hold_floor [get_ports rx_rst_n]
  set_max_delay 7.6 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}] -to [get_pins -hier *sync_stage*/RESET_B]
  set_max_delay 7.6 -ignore_clock_latency -from [get_ports mbist_en] -to [get_pins -hier *sync_stage1*/D]

  # clock crossings, rx_clk to clk_core
  # Gray write pointer and rx reset state into the first stages of their
  # synchronizers. Shift puts scan_clk on both trees and times these paths,
  # since the kit's scan flop checks its D input whatever the enable, so
  # each keeps a minimum delay against the skew between the trees.
  set_max_delay 7.6 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins -hier *sync_stage1*/D]
  set_min_delay [expr {0.25 + $shift_margin}] -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins -hier *sync_stage1*/D]
  # command FIFO words are read only behind the synchronized write pointer
  set_max_delay 7.6 -ignore_clock_latency -from [get_cells -hier *g_entry*.stored*] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells -hier *g_entry*.stored*] -to [get_clocks clk_core]
  # the synchronized rx reset also enters each lane's core-side reset-state
  # synchronizer, so the lanes' views check it against clk_core as well. Its
  # other clk_core load is the top's own reset-state synchronizer.
  set rx_reset [get_cells u_rx_reset_sync.u_sync.sync_stage2*]
  set_max_delay 7.6 -ignore_clock_latency -from $rx_reset -to [get_clocks clk_core]
  set_false_path -hold -from $rx_reset -to [get_clocks clk_core]

  # scan lockup latches
  # a lockup latch drives only the scan data input of a flop on the other
  # tree, which these modes deselect with scan_en held low. The kit's scan
  # flop checks that input whatever the enable, so the hop is bounded like
  # a crossing.
  set lockups [get_cells -quiet scan_lockup_latch_*]
  if {[llength $lockups] > 0} {
    set_max_delay 7.6 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
  }
}
