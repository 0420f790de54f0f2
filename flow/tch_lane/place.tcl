# reset trees
# each reset reaches every register of its side across the whole lane, and
# repair alone strings its buffers into chains of 30 and more that miss the
# recovery checks. Every wide or buffered net on the way from the port,
# behind the inverters that synthesis put there, gets a tree by location
# first.
foreach port {core_rst_n rx_rst_n} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set index 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    set buffered 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_inv_} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        incr buffered
      }
    }
    if {$loads > 8 || $buffered > 0} {
      buffer_tree $net 8 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} ${port}_tree_$index
      incr index
    }
  }
}

# port buffers
# every port that switches meets a buffer first. buffer_ports leaves out the
# inputs under case analysis, which get theirs here, kept from repair, which
# takes a buffer on a constant net for spare.
set_opt_config -keep_port_buffers 1
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core rx_clk}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}
