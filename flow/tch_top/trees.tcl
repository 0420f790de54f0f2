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

# far lane clocks
# Placement gives each side one lane clock buffer at the column's edge for
# both of its lanes, and the far lanes (0 and 3) took clk_core 0.08 ns after
# the near ones in flat timing: 0.056 ns over the 825 um more wire, and
# the rest inside the lane from the pin's slower slew (0.18 against
# 0.13 ns). A far lane's pin now gets a strong driver of its own beside the
# lane clock buffer, fed from the tree net lane_clock_levels above it, so
# that the level it skips makes up for the wire. The near lanes' nets stay
# short and their clock does not move later. The split is made behind the
# tree: with drivers at the far pins as the builder's sinks, its tree spread
# over the whole die and every register took the clock about 1.1 ns later.
# A second driver at the far pin, fed one level up, read 0.3 to 0.5 ns late
# on the placement estimate, which reads a long wire about twice as slow as
# extraction does (0.125 against 0.056 ns on Release 1.5's west net).
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc lane_clock_driver {name master input x y} {
  global block site_width row_height
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x / $site * $site}] [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tch_lane"} {
    continue
  }
  set index [string range [$lane getName] end end]
  foreach pin $lane_clock_split_pins {
    set iterm [$lane findITerm $pin]
    set net [$iterm getNet]
    set shared [[driver_of $net] getInst]
    set box [$iterm getBBox]
    if {abs([$box xMin] - [[$shared getBBox] xMin]) <= $lane_clock_reach * $dbu} {
      continue
    }
    set feed [[input_of $shared] getNet]
    for {set level 0} {$level < $lane_clock_levels} {incr level} {
      set feed [[input_of [[driver_of $feed] getInst]] getNet]
    }
    set shared_box [$shared getBBox]
    $net setDoNotTouch 0
    set branch [lane_clock_driver lane_clock_${index}_$pin $lane_clock_buffer $feed [$shared_box xMin] [$shared_box yMin]]
    $iterm disconnect
    $iterm connect $branch
    foreach changed [list $net $branch] {
      $changed setDoNotTouch 1
    }
    puts "lane clocks: [$lane getName]/$pin on a branch of its own from [$feed getName]"
  }
}

# clock wires into the lanes
# The nets from the lane clock drivers to the lanes' clock pins are kept from
# the tree builder, which would route them without a spacing rule. On the
# same 825 um of wire sign-off read 0.094 pF of coupling on the west
# clk_core net in one run and none in Release 1.4. Each net takes the rule
# of the tree net that feeds its lane, or the lane clock rule below where
# that net has none, since the builder leaves some levels without a rule.
proc lane_clock_rule {block} {
  set rule [$block findNonDefaultRule lane_clock_spacing]
  if {$rule ne "NULL"} {
    return $rule
  }
  set rule [odb::dbTechNonDefaultRule_create $block lane_clock_spacing]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
  return $rule
}

# the lane clock drivers from the tree to a lane pin, first one first
proc lane_clock_drivers {lane pin} {
  set drivers {}
  set net [[$lane findITerm $pin] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![regexp {^lane_(bus_(west|east)_\d+|clock_\d_\w+)$} [$inst getName]]} {
      break
    }
    set drivers [linsert $drivers 0 $inst]
    set net [[input_of $inst] getNet]
  }
  return $drivers
}

set lanes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tch_lane" ? [$inst getName] : [continue]}}]]
foreach lane $lanes {
  foreach pin {clk_core rx_clk} {
    set drivers [lane_clock_drivers [$block findInst $lane] $pin]
    set rule [[[input_of [lindex $drivers 0]] getNet] getNonDefaultRule]
    if {$rule eq "NULL"} {
      set rule [lane_clock_rule $block]
    }
    foreach driver $drivers {
      set net [[$driver findITerm X] getNet]
      $net setNonDefaultRule $rule
      puts "lane clocks: [$net getName] takes [$rule getName]"
    }
  }
}

# lane clock delay
# The tree builder takes the lane view's maximum clock tree path as the
# insertion delay of a lane's clock pin, so it brings the top's registers
# level with the lanes' latest, and the lanes' own spread of about 0.21 ns
# lies below the top's registers. Each lane's first clk_core driver
# therefore takes a lane_clock_delay_cell ahead of it, which sets the lanes
# within the top's range. With the near lanes on short nets the top reached
# 3.35 to 3.64 ns and the near lanes 3.24 to 3.45 ns in flat timing at the
# slow corner, and a buf_2 sets them about 0.02 ns later than the buf_8 did.
# The scan clock balance below sees the later clk_core pins and takes them
# into its lead, and a longer delay would move the thin shift hold of the
# south inputs into the lanes by as much.
#
# A far lane whose branch still leads the near lanes in flat timing takes a
# trim cell of its own ahead of its driver (lane_clock_trims). With the
# branch one level up, lane 0 led by 0.084 ns on clk_core and 0.13 ns on
# rx_clk at the slow corner, and lane 3, whose net the router had laid at
# 1,181 ohm against lane 0's 741 ohm, by nothing.
proc delay_ahead {buffer cell name} {
  set input [input_of $buffer]
  set rule [[$input getNet] getNonDefaultRule]
  set box [$buffer getBBox]
  unset_dont_touch [get_cells [$buffer getName]]
  set delay [insert_buffer -buffer_cell $cell \
    -load_pins [get_pins [$buffer getName]/[[$input getMTerm] getName]] \
    -location [list [microns [$box xMin]] [microns [$box yMax]]] \
    -buffer_name $name -net_name $name]
  set_dont_touch $delay
  set_dont_touch [get_cells [$buffer getName]]
  if {$rule ne "NULL"} {
    [$input getNet] setNonDefaultRule $rule
  }
  puts "lane clocks: [get_full_name $delay] ([get_property $delay ref_name]) ahead of [$buffer getName]"
}

set index 0
foreach lane $lanes {
  delay_ahead [lindex [lane_clock_drivers [$block findInst $lane] clk_core] 0] $lane_clock_delay_cell lane_clock_delay_$index
  incr index
}
dict for {lane trims} $lane_clock_trims {
  dict for {pin cell} $trims {
    delay_ahead [lindex [lane_clock_drivers [$block findInst $lane] $pin] 0] $cell lane_clock_trim_${lane}_$pin
  }
}

# arrivals at the lane pins and the top's registers on the estimate
proc lane_pin_arrivals {} {
  set text {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach pin {clk_core rx_clk} {
      lappend text [format "%s/%s %.3f" $lane $pin [get_property [get_pins $lane/$pin] arrival_max_rise]]
    }
  }
  return [join $text ", "]
}
estimate_parasitics -placement
puts "lane clocks: [lane_pin_arrivals]"
set top_arrivals [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  expr {[string match u_lane* [get_full_name $pin]] ? [continue] : [get_property $pin arrival_max_rise]}}]
puts [format "lane clocks: top registers %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]

# scan clock balance
# In shift both trees carry scan_clk. The write side's Gray pointer and
# FIFO words leave rx_clk flops in the lanes and are caught by clk_core
# flops, so the earlier tree's scan branch is delayed at its mux until
# scan_clk reaches the lanes' rx_clk pins later than their clk_core pins by
# the lane's own depth between the two trees: the lane view's maximum
# clk_core tree path less its minimum rx_clk tree path, at the slow corner,
# where the balance is timed. The balance stops within half a buffer of it.
# Output hold in shift bounds the lead from above, since the ports are timed
# against the mean arrival over both trees.
proc clock_tree_path {lib pin type} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
    error "scan balance: no $type of $pin in $lib"
  }
  return $value
}

set lane_view $lane_view_dir/tch_lane_slow.lib
set core_depth [clock_tree_path $lane_view clk_core max_clock_tree_path]
set rx_depth [clock_tree_path $lane_view rx_clk min_clock_tree_path]
set scan_balance_lead [expr {$core_depth - $rx_depth}]
puts [format "scan balance: lead %.3f ns, lane clk_core tree up to %.3f ns, rx_clk tree from %.3f ns" \
  $scan_balance_lead $core_depth $rx_depth]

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
