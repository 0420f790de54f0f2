# scan clock balance
# In shift both trees carry scan_clk, and inside each lane the core tree is
# the deeper one, so the write side's Gray pointer and FIFO words reach
# core-side flops early. The earlier tree's scan branch is delayed at its
# mux until scan_clk reaches the lanes' rx_clk pins scan_balance_lead after
# their clk_core pins, at the slow corner, or one buffer passes it. Output
# hold in shift bounds the lead from above, since the ports are timed
# against the mean arrival over both trees.
proc scan_arrival {port} {
  set total 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set total [expr {$total + [get_property [get_pins $lane/$port] arrival_max_rise]}]
  }
  return [expr {$total / 4.0}]
}

proc scan_lead {} {
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_balance -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_balance]
  estimate_parasitics -placement
  set lead [expr {[scan_arrival rx_clk] - [scan_arrival clk_core]}]
  delete_clock [get_clocks scan_balance]
  set_case_analysis 0 [get_ports scan_mode]
  return $lead
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead [scan_lead]
puts [format "scan balance: rx_clk pins %+.3f ns after clk_core pins" $lead]
set count 0
while {abs($lead - $scan_balance_lead) > $scan_balance_step / 2.0} {
  if {$count == $scan_balance_max} {
    error [format "scan balance: %d buffers left the lead at %.3f ns" $count $lead]
  }
  # the earlier tree's mux takes one more buffer ahead of its scan input
  set mux [expr {$lead < $scan_balance_lead ? "u_rx_clock_mux.u_mux" : "u_core_clock_mux.u_mux"}]
  set box [[$block findInst $mux] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set input [get_nets -of_objects [get_pins $mux/A1]]
  unset_dont_touch $input
  set buffer [insert_buffer -buffer_cell $scan_balance_buffer -load_pins [get_pins $mux/A1] \
    -location $location -buffer_name scan_clk_balance_$count -net_name scan_clk_balance_$count]
  set_dont_touch $buffer
  set_dont_touch $input
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  incr count
  set previous $lead
  set lead [scan_lead]
  puts [format "scan balance: %d buffers, rx_clk pins %+.3f ns after clk_core pins" $count $lead]
  if {($previous - $scan_balance_lead) * ($lead - $scan_balance_lead) < 0} {
    break
  }
}
detailed_placement
