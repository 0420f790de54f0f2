# the reroutes of the ECO's repairs see the route stage's capacities, and
# ruled nets go first there too
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/$level/route.tcl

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

# stranded buffers
# legalization leaves some repair buffers far from every pin that they
# join: the route stage left a buffer of the core reset's fanout 200 um
# below its driver and its eight loads, and the ECO's repairs then strung
# repeaters along both of its long wires, back and forth over 600 um of the
# column. Each buffer or inverter over stranded_reach from the box of the
# pins on its nets goes back to the box's centre, and the next legalization
# places it at the nearest free site.
set stranded 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isFixed]
      || [$inst getPlacementStatus] eq "LOCKED" || [$inst isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set away [expr {(max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)) / double($dbu)}]
  if {$away > $stranded_reach} {
    $inst setLocation [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
    $inst setPlacementStatus PLACED
    incr stranded
  }
}
puts "stranded buffers: $stranded moved back to their pins"

# unchanged cells stay
# a legalization on the routed layout shoved cells of full rows up to
# 695 um away (DPL-9537), and the handshake engine's command counter, spread
# so, missed setup by 2 ns. While the ECO legalizes, cells that keep their
# master and place since the route stage are locked, so that only new,
# resized and moved cells take free sites.
proc lock_unchanged {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] eq $master && $now_x == $x && $now_y == $y} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# capacitance
# extraction in sign-off found nets heavier than the flow's estimate, and
# one repair buffer drove 308.2 fF against its limit of 300 fF at a margin
# of 25%, so the last repair keeps a wider one. It reads the global
# routes, since on the placement's estimate it had left a new buffer at
# 305 fF.
estimate_parasitics -global_routing
repair_design -cap_margin $eco_cap_margin
set locked [lock_unchanged]
detailed_placement
unlock $locked
global_route -end_incremental

# slew of long data nets
# a small gate at the end of a long path that drives a long wire at over
# 1.5 ns of slew moves by tenths of a nanosecond with small changes of its
# load: sign-off read a nand4_1 into lane 0's drq_row[5] at 1.81 ns of
# slew 0.3 ns below the flow's own timing, and a nand3_1 of the register
# port's read data alike. The ECO's repairs hold data slew to 1.5 ns, so
# such a gate is sized up or buffered. At 1.0 ns they added about 400
# buffers, and the reroute gave up the rule of two lane clock nets.
set_max_transition 1.5 [current_design]

# buffers in the channels and strips
# the repairs on extracted wires run after this file, and they move port
# buffers back towards their pins, so the channels' spreading runs ahead
# of each of the stage's legalizations. A routed cell that it moves loses
# its wires, which the stage's detailed route lays again.
trace add execution detailed_placement enter [list apply {args {
  uplevel #0 [list source $::flow_dir/$::level/spread.tcl]
  set ::eco_locked [lock_unchanged]
}}]
trace add execution detailed_placement leave [list apply {args {
  unlock $::eco_locked
}}]
# shift hold
# The layout repairs hold in the functional modes, and shift rested on the
# scan clock lead and on functional margins. Here the shift constraints are
# read without the flow's functional margins and hold alone is repaired on
# them. The functional constraints stay loaded under them, so this must be
# the ECO's last timing step. The lane view reads the south inputs into the
# lanes easier than flat timing does (u_lane1/pe_rx_data[1] at +0.09 ns
# against +0.002 ns in Release 1.5), so those ports take a floor of their
# own (shift_south_floor).
proc region_of {block x y} {
  global lane_boxes
  lassign [lindex $lane_boxes 0] lx0 ly
  lassign [lindex $lane_boxes end] - - ux3
  set under_lane 0
  foreach box $lane_boxes {
    lassign $box lx - ux
    if {$x >= $lx && $x < $ux} {
      set under_lane 1
    }
  }
  if {$y < $ly} {
    return [expr {$under_lane ? "band" : "band corner"}]
  }
  if {$x < $lx0 || $x >= $ux3} {
    return "edge strip"
  }
  lassign [lindex $lane_boxes 1] - - column_lx
  lassign [lindex $lane_boxes 2] column_ux
  if {$x >= $column_lx && $x < $column_ux} {
    return column
  }
  return channel
}

proc last_timing_step {before} {
  global root build_dir fill_cells shift_south_floor shift_repair_hold_margin lane_boxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tch_lane"} {
      set box [$inst getBBox]
      lappend lane_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set lane_boxes [lsort -real -index 0 $lane_boxes]

  set margins {}
  foreach name {shift_hold_margin south_hold_margin command_hold_margin} {
    lappend margins $name [set ::$name]
    unset ::$name
  }
  set ::shift_south_hold_margin $shift_south_floor
  read_sdc $root/constraints/tch_top_shift.sdc
  tee -file $build_dir/eco_shift.rpt -quiet {report_worst_slack -min -digits 3}
  set start [placed_cells $block $fill_cells]

  global_route -start_incremental
  repair_timing -hold -hold_margin $shift_repair_hold_margin
  detailed_placement
  tee -file $build_dir/eco_shift.rpt -append -quiet {global_route -end_incremental -verbose}
  tee -file $build_dir/eco_shift.rpt -append -quiet {report_worst_slack -min -digits 3}

  # the functional constraints again, read over the shift ones, so that the
  # ECO's own reports time the functional mode: read alone, the shift ones
  # left setup at -11.8 ns there
  unset ::shift_south_hold_margin
  foreach {name value} $margins {
    set ::$name $value
  }
  read_sdc $::sdc_file

  set counts [dict create band 0 "band corner" 0 channel 0 column 0 "edge strip" 0]
  dict for {name cell} [placed_cells $block $fill_cells] {
    if {[dict exists $start $name]} {
      continue
    }
    lassign $cell master x y
    set region [region_of $block [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict incr counts $region
    puts [format "shift hold: %s %s at %.2f %.2f in the %s" $name $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region]
  }
  set summary [join [lmap {region count} $counts {expr {"$count in the $region"}}] ", "]
  puts "shift hold: $summary"
  set file [open $build_dir/eco_shift.rpt a]
  puts $file "shift hold cells: $summary"
  close $file

  # functional hold again
  # after the shift repair the layout's own timing read vec_credit[2] 0.05 ns
  # short of hold in the functional mode. A hold repair only adds delay, so
  # it leaves the shift repair's ends as they are.
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  global_route -end_incremental
}
