# buffers in the channels and strips
# repair put seven buf_2 repeaters of the vec_in nets into three rows of
# channel 0/1 in Release 1.5, and those rows stood 0.096% above their ring
# on VDD. The buffer and delay cells of each channel and strip are held to
# channel_buffer_target um2 in any three rows across the span, delay cells
# at channel_delay_weight of their area, by moving the cells of a crowded
# window to the nearest rows with room. Clock tree and spare cells stay
# where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]
set target [expr {$channel_buffer_target * $dbu * $dbu}]
set window $channel_buffer_rows
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tch_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]

# spans: the edge strips and the channels, which the command column outgrows
set spans [list [list [$core xMin] [lindex $lane_boxes 0 0]]]
foreach left [lrange $lane_boxes 0 end-1] right [lrange $lane_boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 2] <= 100 * $dbu} {
    lappend spans [list [lindex $left 2] [lindex $right 0]]
  }
}
lappend spans [list [lindex $lane_boxes end 2] [$core xMax]]
set first_row [expr {([lindex $lane_boxes 0 1] - [$core yMin] + $row / 2) / $row}]
set row_count [expr {([lindex $lane_boxes 0 3] - [$core yMin]) / $row - $first_row}]

# counted cells by span and row, and the sites that every cell takes there
set area [dict create]
set movable [dict create]
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [expr {([$box yMin] - [$core yMin] + $row / 2) / $row - $first_row}]
  set number 0
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1] && $index >= 0 && $index < $row_count} {
      dict incr used "$number $index" [$master getWidth]
    }
    incr number
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  if {$index < 0 || $index >= $row_count} {
    continue
  }
  set number 0
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set size [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[string match *dlygate* [$master getName]]} {
        set size [expr {$size * $channel_delay_weight}]
      }
      dict set area $number $index [expr {[dict exists $area $number $index] ? [dict get $area $number $index] + $size : $size}]
      if {![$inst isFixed]} {
        dict lappend movable "$number $index" [list $inst $size]
      }
    }
    incr number
  }
}

proc window_sum {rows start window} {
  tcl::mathop::+ {*}[lrange $rows $start [expr {$start + $window - 1}]]
}

set moved 0
set worst 0.0
set number 0
foreach span $spans {
  # a row counts as full at three quarters of its sites. In the ECO,
  # legalization put a buffer moved into a row full of antenna diodes back
  # where it came from, and the check read 45.4 um2.
  set span_room [expr {([lindex $span 1] - [lindex $span 0]) * 3 / 4}]
  set rows {}
  for {set index 0} {$index < $row_count} {incr index} {
    lappend rows [expr {[dict exists $area $number $index] ? [dict get $area $number $index] : 0.0}]
  }
  set stuck {}
  while {1} {
    set crowded -1
    set peak $target
    for {set start 0} {$start + $window <= $row_count} {incr start} {
      set sum [window_sum $rows $start $window]
      if {$sum > $peak && $start ni $stuck} {
        set peak $sum
        set crowded $start
      }
    }
    if {$crowded < 0} {
      break
    }

    # the fullest row of the window that has a movable cell gives one up
    set from -1
    for {set index $crowded} {$index < $crowded + $window} {incr index} {
      if {[dict exists $movable "$number $index"] && [llength [dict get $movable "$number $index"]]
          && ($from < 0 || [lindex $rows $index] > [lindex $rows $from])} {
        set from $index
      }
    }
    if {$from < 0} {
      lappend stuck $crowded
      continue
    }
    lassign [lindex [dict get $movable "$number $from"] 0] inst size
    dict set movable "$number $from" [lrange [dict get $movable "$number $from"] 1 end]
    lset rows $from [expr {[lindex $rows $from] - $size}]

    # nearest row whose windows all stay under the target with the cell
    set to -1
    for {set step 1} {$step < $row_count && $to < 0} {incr step} {
      foreach candidate [list [expr {$from + $step}] [expr {$from - $step}]] {
        if {$candidate < 0 || $candidate >= $row_count} {
          continue
        }
        set taken [expr {[dict exists $used "$number $candidate"] ? [dict get $used "$number $candidate"] : 0}]
        if {$taken + [[$inst getMaster] getWidth] > $span_room} {
          continue
        }
        set fits 1
        for {set start [expr {max(0, $candidate - $window + 1)}]} \
            {$start <= $candidate && $start + $window <= $row_count} {incr start} {
          if {[window_sum $rows $start $window] + $size > $target} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set to $candidate
          break
        }
      }
    }
    # a cell with nowhere to go stays, and the check on the finished layout
    # judges its window
    if {$to < 0} {
      lset rows $from [expr {[lindex $rows $from] + $size}]
      puts "spread: no room for [$inst getName] in span $number"
      lappend stuck $crowded
      continue
    }
    lset rows $to [expr {[lindex $rows $to] + $size}]
    dict incr used "$number $to" [[$inst getMaster] getWidth]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {[$core yMin] + ($first_row + $to) * $row}]
    incr moved
  }
  for {set start 0} {$start + $window <= $row_count} {incr start} {
    set worst [expr {max($worst, [window_sum $rows $start $window])}]
  }
  if {[llength $stuck]} {
    puts "spread: span $number keeps [llength $stuck] crowded windows of cells that may not move"
  }
  incr number
}
puts [format "spread: %d buffers moved in the channels and strips, at most %.1f um2 in %d rows" \
  $moved [expr {$worst / $dbu / $dbu}] $window]

# drivers of the lanes' vector inputs
# the repair buffers that drive lane 0's vec_lane pins from the vector
# pipeline's first stage stood side by side in one row at the column's west
# edge, and in the first layout of the outline for FIFO_DEPTH 18 that row
# stood 0.061% above its surroundings on VSS, all of it drawn through the
# stacks next to it. Each buffer in the column that drives a vec_lane pin
# is padded by half its own width on either side, so that such a group
# takes twice the rows. Padding every driver of a lane pin in the column,
# the shared buses' buffers among them, left the router over 400 shorts on
# Metal5 over lane 2 after ten rounds, and padding the first stage's flops
# as well took the top to 63.1% utilization through a larger clock tree.
#
# The padding is left out at the route stage. After that stage's repair the
# column had no free site left beside lane 2's drivers, and legalizing them
# with their padding moved a read-queue flop 1,160 um into the channel
# between lanes 2 and 3, where its clock pin broke the slew limit.
if {$stage in {route eco}} {
  return
}
set site [expr {round($site_width * $dbu)}]
set lane_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tch_lane" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}}]]
set column_lx [lindex $lane_boxes 1 1]
set column_ux [lindex $lane_boxes 2 0]
set spread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set to_lane 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq "tch_lane" && [string match vec_lane* [[$iterm getMTerm] getName]]} {
      set to_lane 1
    }
  }
  if {!$to_lane || $driver eq "" || [$driver isFixed] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set x [[$driver getBBox] xMin]
  if {$x < $column_lx || $x > $column_ux} {
    continue
  }
  set padding [expr {([[$driver getMaster] getWidth] / $site + 1) / 2}]
  set_placement_padding -instances [get_cells [$driver getName]] -left $padding -right $padding
  incr spread
}
puts "spread: $spread buffers driving vec_lane pins in the column"
