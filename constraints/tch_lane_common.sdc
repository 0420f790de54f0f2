# mode is func, mbist or shift, set by the mode file that sources this one

# clocks
if {$mode eq "shift"} {
  # the top muxes the scan clock onto both trees, so it enters on both clock ports
  create_clock -name scan_clk -period 40.0 [get_ports {clk_core rx_clk}]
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

# test modes
switch $mode {
  func {
    # scan is off. bist_mode comes from a flop of the top's BIST control,
    # which switches it at clk_core speed, so it is timed as a data input
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # the SRAMs run on their BIST ports and scan is off
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift holds the scan enable and the scan mode high
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# drivers and loads; a block's timing views are written without the drivers
if {![info exists timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# the top's port budgets count a sharp edge at the lane's pins, far below
# the kit's own transition limit
set_max_transition 0.4 [all_outputs]

# port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_core|rx_clk|scan_mode|scan_en)$} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

if {$mode eq "shift"} {
  set scan [at_mean_arrival scan_clk]
  set_input_delay {*}$scan -max 10.0 $inputs
  set_input_delay {*}$scan -min 0.0 $inputs
  set_output_delay {*}$scan -max 10.0 $outputs
  set_output_delay {*}$scan -min 0.0 $outputs
} else {
  set core [at_mean_arrival clk_core]
  set rx [at_mean_arrival rx_clk]

  # pin electronics, south
  set samples [get_ports {pe_rx_data* pe_rx_strb*}]
  set_input_delay {*}$rx -max 3.3 $samples
  set_input_delay {*}$rx -min 0.0 $samples
  set drive [get_ports {pe_tx_data* pe_tx_strb* pe_tx_oe}]
  set_output_delay {*}$core -max 3.3 $drive
  set_output_delay {*}$core -min 0.0 $drive

  # write-side reset, synchronized to rx_clk by the top
  set_input_delay {*}$rx -max 3.5 [get_ports rx_rst_n]
  set_input_delay {*}$rx -min 0.0 [get_ports rx_rst_n]

  # north ports, core reset and scan ports on clk_core; every scan chain
  # begins and ends on a clk_core flop
  set north_in {}
  foreach port $inputs {
    if {![regexp {^(pe_rx_data|pe_rx_strb|rx_rst_n)} [get_name $port]]} {
      lappend north_in $port
    }
  }
  set_input_delay {*}$core -max 3.5 $north_in
  set_input_delay {*}$core -min 0.0 $north_in
  set north_out {}
  foreach port $outputs {
    if {![string match pe_tx_* [get_name $port]]} {
      lappend north_out $port
    }
  }
  set_output_delay {*}$core -max 3.5 $north_out
  set_output_delay {*}$core -min 0.0 $north_out
  # the scan outputs run on from the lane's east edge to the die's north
  # edge, about 1.3 ns of wire and port buffer at the slow corner, inside
  # the same 3.5 ns budget at the top, so the lane keeps 1.5 ns more for them
  set_output_delay {*}$core -max 5.0 [get_ports scan_out*]

  # clock crossings, rx_clk to clk_core
  # Gray write pointer into the first stage of its synchronizer
  set_max_delay 7.6 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins -hier *sync_stage1*/D]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_pins -hier *sync_stage1*/D]
  # FIFO words are read only behind the synchronized write pointer
  set_max_delay 7.6 -ignore_clock_latency -from [get_cells -hier *g_entry*.stored*] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells -hier *g_entry*.stored*] -to [get_clocks clk_core]

  # write-side reset into the core side's reset-state synchronizer, its only
  # clk_core load
  set_max_delay 7.6 -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_clocks clk_core]
  set_false_path -hold -from [get_ports rx_rst_n] -to [get_clocks clk_core]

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
