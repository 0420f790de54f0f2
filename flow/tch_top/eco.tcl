# scan mode
# scan_mode is held by case analysis in the functional modes, so the port
# gets no buffer and its net no repair, and sign-off read 2.65 ns of slew
# at the two lane bus buffers that it drives across the column. It gets a
# strong buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set bterm [$block findBTerm scan_mode]
set box [$bterm getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 10.0}]]
set buffer [insert_buffer -buffer_cell $scan_mode_buffer -net [get_nets [[$bterm getNet] getName]] \
  -location $location -buffer_name port_buffer_scan_mode -net_name port_net_scan_mode]
set_dont_touch $buffer

# capacitance
# extraction in sign-off found nets heavier than the flow's estimate, and
# one repair buffer drove 308.2 fF against its limit of 300 fF at a margin
# of 25%, so the last repair keeps a wider one. It reads the global
# routes, since on the placement's estimate it had left a new buffer at
# 305 fF.
estimate_parasitics -global_routing
repair_design -cap_margin $eco_cap_margin
detailed_placement
global_route -end_incremental

# buffers in the channels and strips
# the repairs on extracted wires run after this file, and they move port
# buffers back towards their pins, so the channels' spreading runs ahead
# of each of the stage's legalizations. A routed cell that it moves loses
# its wires, which the stage's detailed route lays again.
trace add execution detailed_placement enter [list apply {args {
  uplevel #0 [list source $::flow_dir/$::level/spread.tcl]
}}]
