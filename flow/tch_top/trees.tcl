# clock wires across the SRAMs
# The tree builder times a clock wire as the straight run between its pins,
# but the column's SRAMs span nearly its whole width, so a wire from one side
# of an SRAM to the other is routed round its end. In Release 1.4 one
# clk_core net fed the request log's clock gates south of its SRAM and a
# repeater north of it; it was routed to 1,478 um, sign-off read 0.24 pF on
# it against 0.15 pF in the estimate, and the registers behind it took the
# clock up to 0.16 ns after the rest of the top. A load beyond an SRAM from
# its driver therefore moves to a buffer of the same branch on its own side
# that the clock reaches within sram_crossing_window of the driver, and a
# lone repeater beyond an SRAM is bypassed in the same way and removed.
# Only buffers lie between the old and the new driver, so the logic is
# unchanged.
source $flow_dir/procs.tcl

proc tree_buffer {inst} {
  return [string match clkbuf_* [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc across_sram {boxes from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $boxes {
    lassign $box lx ly ux uy
    set within_x [expr {$x1 > $lx && $x1 < $ux && $x2 > $lx && $x2 < $ux}]
    set within_y [expr {$y1 > $ly && $y1 < $uy && $y2 > $ly && $y2 < $uy}]
    if {$within_x && (($y1 < $ly && $y2 > $uy) || ($y2 < $ly && $y1 > $uy))} {
      return 1
    }
    if {$within_y && (($x1 < $lx && $x2 > $ux) || ($x2 < $lx && $x1 > $ux))} {
      return 1
    }
  }
  return 0
}

# the first cell above a tree buffer that is not one: a clock gate, a mux
# or a port buffer, which names its branch
proc branch_root {inst} {
  global branch_roots
  set name [$inst getName]
  if {[info exists branch_roots($name)]} {
    return $branch_roots($name)
  }
  set root ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [tree_buffer [$driver getInst]]} {
        set root [branch_root [$driver getInst]]
      } elseif {$driver ne ""} {
        set root [[$driver getInst] getName]
      }
    }
  }
  set branch_roots($name) $root
  return $root
}

set block [ord::get_db_block]
set boxes [lmap inst [sram_instances] {macro_box $inst}]
estimate_parasitics -placement
set buffers {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  dict set buffers [$inst getName] [dict create inst $inst net [$output getNet] root [branch_root $inst] \
    place [centre $inst] arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise] \
    loads [expr {[llength [[$output getNet] getITerms]] - 1}]]
}

# the nearest buffer of a branch that the clock reaches within the window
# of an arrival, within reach of a place and on its side of every SRAM
proc same_side_buffer {buffers boxes root arrival place skip} {
  global sram_crossing_window sram_crossing_reach cts_cluster_size
  lassign $place px py
  set best ""
  set best_distance 0
  dict for {name candidate} $buffers {
    lassign [dict get $candidate place] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$name in $skip || [dict get $candidate root] ne $root || [dict get $candidate loads] >= $cts_cluster_size
        || $distance > $sram_crossing_reach
        || abs([dict get $candidate arrival] - $arrival) > $sram_crossing_window
        || [across_sram $boxes [dict get $candidate place] $place]} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc move_load {buffers iterm to} {
  upvar $buffers table
  $iterm disconnect
  $iterm connect [dict get $table $to net]
  dict set table $to loads [expr {[dict get $table $to loads] + 1}]
  puts "sram crossing: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to $to"
}

# loads across an SRAM
set moved 0
set removed {}
foreach name [dict keys $buffers] {
  set buffer [dict get $buffers $name]
  foreach iterm [[dict get $buffer net] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![across_sram $boxes [dict get $buffer place] [centre $load]]} {
      continue
    }
    set root [dict get $buffer root]
    set to [same_side_buffer $buffers $boxes $root [dict get $buffer arrival] [centre $load] [concat $name [$load getName] $removed]]
    if {$to ne ""} {
      move_load buffers $iterm $to
      incr moved
      continue
    }
    set repeater [$load getName]
    if {[dict exists $buffers $repeater] && [dict get $buffers $repeater loads] == 1} {
      set next [lindex [lmap other [[dict get $buffers $repeater net] getITerms] {
        expr {[$other isInputSignal] ? $other : [continue]}}] 0]
      set to [same_side_buffer $buffers $boxes $root [dict get $buffers $repeater arrival] [centre [$next getInst]] \
        [concat $name $repeater [[$next getInst] getName] $removed]]
      if {$to ne ""} {
        move_load buffers $next $to
        lappend removed $repeater
        incr moved
        continue
      }
    }
    puts "sram crossing: [$load getName]/[[$iterm getMTerm] getName] stays on $name"
  }
}
foreach name $removed {
  set inst [dict get $buffers $name inst]
  set net [dict get $buffers $name net]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  dict unset buffers $name
  puts "sram crossing: $name removed"
}
puts "sram crossing: $moved clock pins moved to a buffer on their own side"

# clock wires into the lanes
# The nets from the lanes' clock buffers to their clock pins are kept from
# the tree builder, which routed them without the tree's spacing rule. On
# the same 825 um of wire sign-off read 0.094 pF of coupling on the west
# clk_core net in one run and none in Release 1.4, which took lane 0's clock
# 0.05 ns after lane 1's. Each takes the rule of the tree net that feeds it.
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock] || ![string match u_lane* [$lane getName]]} {
    continue
  }
  foreach pin {clk_core rx_clk} {
    set net [[$lane findITerm $pin] getNet]
    set buffer [[driver_of $net] getInst]
    set feed [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    set rule [$feed getNonDefaultRule]
    if {$rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      puts "lane clocks: [$net getName] takes [$rule getName]"
    }
  }
}

# lane clock delay
# The tree builder takes the lane view's maximum clock tree path as the
# insertion delay of a lane's clock pin, so it brings the top's registers
# level with the lanes' latest, and the lanes' own spread of 0.28 ns lies
# below the top's registers. With the lane clock nets on the tree's spacing
# rule the top took the clock at 3.15 to 3.39 ns and the lanes at 2.96 to
# 3.27 ns. Each lane clock buffer of clk_core therefore takes a
# lane_clock_delay_cell ahead of it, about 0.1 ns at the slow corner, which
# sets the lanes within the top's range. The lane clock buffers are kept
# from repair and are freed for the insertion alone. The scan clock balance
# below sees the later clk_core pins and takes them into its lead.
set lane_clock_buffers {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] isBlock] && [string match u_lane* [$lane getName]]} {
    set buffer [[driver_of [[$lane findITerm clk_core] getNet]] getInst]
    if {$buffer ni $lane_clock_buffers} {
      lappend lane_clock_buffers $buffer
    }
  }
}
set index 0
foreach buffer $lane_clock_buffers {
  set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set rule [[$input getNet] getNonDefaultRule]
  set box [$buffer getBBox]
  unset_dont_touch [get_cells [$buffer getName]]
  set delay [insert_buffer -buffer_cell $lane_clock_delay_cell \
    -load_pins [get_pins [$buffer getName]/[[$input getMTerm] getName]] \
    -location [list [microns [$box xMin]] [microns [$box yMax]]] \
    -buffer_name lane_clock_delay_$index -net_name lane_clock_delay_$index]
  set_dont_touch $delay
  set_dont_touch [get_cells [$buffer getName]]
  if {$rule ne "NULL"} {
    [$input getNet] setNonDefaultRule $rule
  }
  puts "lane clocks: [get_full_name $delay] ahead of [$buffer getName]"
  incr index
}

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
