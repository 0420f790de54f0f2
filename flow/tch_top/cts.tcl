# scan clock to the clock muxes
# scan_clk enters at the north edge, and the muxes sit by their functional
# clocks. The port buffer alone left 1.21 ns of slew at the muxes, so it is
# made strong and each mux gets a buffer of its own beside it. The functional modes define no scan clock, so repair would
# treat the net as data and take the buffers back; they are kept from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree builder moved both muxes to the column's south end, away from
# these buffers (1.09 ns of slew at the core mux), so they stay where
# placement put them, by their clock ports
foreach name {u_core_clock_mux.u_mux u_rx_clock_mux.u_mux} {
  [$block findInst $name] setPlacementStatus FIRM
}
set port_net [[$block findBTerm scan_clk] getNet]
set port_buffers [lmap iterm [$port_net getITerms] {$iterm getInst}]
if {[llength $port_buffers] != 1} {
  error "scan_clk drives [llength $port_buffers] cells, not its port buffer alone"
}
set port_buffer [lindex $port_buffers 0]
$port_buffer swapMaster [[ord::get_db] findMaster $scan_clock_buffer]
set clock_net [[$port_buffer findITerm X] getNet]
set index 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $scan_clock_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location $location -buffer_name scan_clk_mux_buffer_$index -net_name scan_clk_mux_$index]
  set_dont_touch $buffer
  puts [format "scan_clk: buffer beside %s at %.1f %.1f" [$inst getName] {*}$location]
  incr index
}
set_dont_touch [get_cells [$port_buffer getName]]
set_dont_touch [get_nets [$clock_net getName]]
foreach iterm [$clock_net getITerms] {
  set_dont_touch [get_nets [[[[$iterm getInst] findITerm X] getNet] getName]]
}
if {$index != 2} {
  error "scan_clk reaches $index cells behind its port buffer, not the two clock muxes"
}
