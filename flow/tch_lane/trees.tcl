# Gray pointer hold in shift
# In shift both of the lane's trees carry scan_clk from its two clock pins at
# once, and the core tree is the deeper one at the write pointer's
# synchronizer: at the fast corner it reached sync_stage1 0.14 ns after the
# rx_clk tree reached the pointer, which left 0.040 ns of hold. The layout
# is repaired in the functional modes, where this crossing has no hold
# check, so each pointer bit takes a delay cell ahead of its first stage.
# Functional timing bounds the crossing by its maximum delay alone.
set gray_hold_cell sg13g2_dlygate4sd1_1
set count 0
foreach pin [get_pins -quiet -hier *u_gray_sync.sync_stage1*/D] {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || ![string match *u_wptr.wr_gray* [get_full_name $drivers]]} {
    error "[get_full_name $pin] is not driven by a write pointer bit alone"
  }
  set buffer [insert_buffer -buffer_cell $gray_hold_cell -load_pins $pin \
    -buffer_name gray_hold_$count -net_name gray_hold_$count]
  set_dont_touch $buffer
  incr count
}
if {$count == 0} {
  error "no synchronizer of the Gray write pointer"
}
puts "gray pointer: $count delay cells ahead of the synchronizer"
