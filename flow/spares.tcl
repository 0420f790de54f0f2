# spare-cell reserve
# Sourced by the placement stage once global placement has spread the
# logic, ahead of repair and legalization. A group of spare cells goes to
# each point of a square grid of the level's pitch that falls on a
# placement row, clear of the hard placement blockages. The grid has as
# many points across the core as the pitch fits to the nearest whole
# number, so that no edge strip is much wider than half a pitch; a fence region
# (the top's vector stages) that no point reaches gets one group at its
# centre, and the groups inside a fence join its group. Where placed cells
# lie beyond spare_reach of every group, groups without flops go up the
# top's lane channels and edge strips, which the grid cannot reach, and on
# the port band's rows, each where it reaches most of them. The cells of a
# group are set at its point, and detailed placement spreads them over the
# free sites nearby.
#
# Every input pin of a spare is tied low, by tie cells of at most
# spare_tie_fanout pins each, and no output pin is connected. A flop is
# held in reset by its tie, and its clock pin joins the clock net of the
# register that spare_clock_registers names for it, in the group's order,
# ahead of the tree, so that it is a sink of that tree and timed like it.
# Gates, buffers and ties are kept from repair by dont_touch; the flops are
# not, since the tree builder stops on a dont_touch register, and no step
# removes a register. The spare diodes are left unconnected, for antenna
# mends in the metal layers.
# Instances: spare_gNN_KIND_K (spare_g03_nand4_1_b: group 3, the second
# nand4_1), spare_gNN_tie_K for the ties; nets spare_gNN_lo_K.
proc spare_kind {master} {
  return [regsub {^sg13g2_} $master {}]
}

proc spare_points {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # a group needs room for its cells on either side of its point
  set clearance [expr {round(20.0 * $dbu)}]
  set step [expr {round($pitch * $dbu)}]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set nx [expr {max(1, round(double($width) / $step))}]
  set ny [expr {max(1, round(double($height) / $step))}]
  set x0 [expr {[$core xMin] + ($width - ($nx - 1) * $step) / 2}]
  set y0 [expr {[$core yMin] + ($height - ($ny - 1) * $step) / 2}]
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {$x0 + $i * $step}]
      set y [expr {$y0 + $j * $step}]
      set on_row 0
      foreach row $rows {
        lassign $row lx ly ux uy
        if {$y >= $ly && $y < $uy && $x - $clearance >= $lx && $x + $clearance <= $ux} {
          set on_row 1
          break
        }
      }
      if {!$on_row} {
        continue
      }
      set free 1
      foreach box $blocked {
        lassign $box lx ly ux uy
        if {$x + $clearance > $lx && $x - $clearance < $ux && $y + $clearance > $ly && $y - $clearance < $uy} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# the region and group that hold a point, if any. A group in the top's port
# band joins it too: legalization keeps every other cell out of a region,
# even an inclusive one, and pushed a band group 90 um into the foot of a
# lane channel.
proc spare_fence {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $rows
}

# the row site nearest a place, at least the clearance from the row's ends
# when the row is long enough
proc spare_on_row {rows x y clearance} {
  set best ""
  set best_distance 0
  foreach row $rows {
    lassign $row lx ly ux uy
    set distance [expr {hypot(max($lx - $x, 0, $x - $ux), max($ly - $y, 0, $y - $uy))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign $best lx ly ux uy
  set margin [expr {min($clearance, ($ux - $lx) / 2)}]
  return [list [expr {min(max($x, $lx + $margin), $ux - $margin)}] $ly]
}

proc spare_reaches {points x y limit} {
  foreach point $points {
    lassign $point px py
    if {($x - $px) ** 2 + ($y - $py) ** 2 <= $limit} {
      return 1
    }
  }
  return 0
}

# placed cells beyond reach of every point, binned at 20 um, each bin a
# list of count, x and y. Global placement leaves some cells over the lanes,
# so a far bin is taken to its nearest row, where legalization will put it.
proc spare_far_bins {points reach rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round(20.0 * $dbu)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {$x / $size}] [expr {$y / $size}]]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count sum_x sum_y
      dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set bins $key [list 1 $x $y]
    }
  }
  set limit [expr {($reach * $dbu) ** 2}]
  set far [dict create]
  dict for {key bin} $bins {
    lassign $bin count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {[spare_reaches $points $x $y $limit]} {
      continue
    }
    lassign [spare_on_row $rows $x $y 0] x y
    if {![spare_reaches $points $x $y $limit]} {
      dict set far $key [list $count $x $y]
    }
  }
  return $far
}

# groups for the placed cells that the grid leaves beyond reach, each where
# it reaches the most of them, as long as it reaches spare_reach_cells. They
# go on rows that hold a group clear of their ends (the top's port band), and
# stand 80 um clear of the lane channels and edge strips, whose few tracks
# carry the lanes' buses down to their pins.
proc spare_reach_points {points reach} {
  global spare_reach_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {($reach * $dbu) ** 2}]
  set clearance [expr {round(20.0 * $dbu)}]
  set rows [spare_rows]
  set far [spare_far_bins $points $reach $rows]
  set wide {}
  set narrow {}
  foreach row $rows {
    if {[lindex $row 2] - [lindex $row 0] >= 4 * $clearance} {
      lappend wide $row
    } else {
      lappend narrow $row
    }
  }
  set candidates {}
  foreach bin [dict values $far] {
    lassign [spare_on_row $wide {*}[lrange $bin 1 2] $clearance] x y
    set beside 0
    foreach row $narrow {
      if {$x > [lindex $row 0] - 4 * $clearance && $x < [lindex $row 2] + 4 * $clearance} {
        set beside 1
        break
      }
    }
    if {!$beside} {
      lappend candidates [list $x $y]
    }
  }
  set candidates [lsort -unique $candidates]
  set added {}
  while {[dict size $far] > 0} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate x y
      set reached 0
      dict for {key bin} $far {
        lassign $bin count bx by
        if {($x - $bx) ** 2 + ($y - $by) ** 2 <= $limit} {
          incr reached $count
        }
      }
      if {$reached > $best_count} {
        set best $candidate
        set best_count $reached
      }
    }
    if {$best_count < $spare_reach_cells} {
      break
    }
    lappend added $best
    foreach key [dict keys $far] {
      lassign [dict get $far $key] count x y
      if {[spare_reaches [list $best] $x $y $limit]} {
        dict unset far $key
      }
    }
    puts [format "spares: reach group at %.2f %.2f for %d cells" \
      [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] $best_count]
  }
  set left [tcl::mathop::+ 0 {*}[lmap bin [dict values $far] {lindex $bin 0}]]
  puts "spares: $left placed cells beyond $reach um of a group"
  return $added
}

# groups in the lane channels and edge strips
# the grid cannot reach them, and they stand up to 1.6 mm from the column.
# Each span gets as many groups, evenly up its height, as leave no point of
# it further than 0.9 of spare_reach from one. They hold no flop, like the
# port band's.
proc spare_channel_points {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tch_lane" ? [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax]] : [continue]}}]]
  if {[llength $lanes] == 0} {
    return {}
  }
  set core [$block getCoreArea]
  set spans [list [list [$core xMin] [lindex $lanes 0 0]]]
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    lappend spans [list [lindex $left 2] [lindex $right 0]]
  }
  lappend spans [list [lindex $lanes end 2] [$core xMax]]
  set ly [lindex $lanes 0 1]
  set uy [lindex $lanes 0 3]
  set count [expr {int(ceil(($uy - $ly) / (1.8 * $reach * $dbu)))}]
  set rows [spare_rows]
  set points {}
  foreach span $spans {
    lassign $span lx ux
    # the command column has its own grid
    if {$ux - $lx > 100.0 * $dbu} {
      continue
    }
    set channel_rows [lmap row $rows {expr {[lindex $row 0] >= $lx && [lindex $row 2] <= $ux ? $row : [continue]}}]
    if {[llength $channel_rows] == 0} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$ly + ($k + 0.5) * ($uy - $ly) / $count}]
      lappend points [spare_on_row $channel_rows [expr {($lx + $ux) / 2}] $y [expr {round(20.0 * $dbu)}]]
    }
  }
  puts "spares: [llength $points] groups in the lane channels and edge strips"
  return $points
}

proc place_spares {} {
  global spare_group spare_tie spare_tie_fanout spare_pitch spare_reach spare_clock_registers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set points [spare_points $spare_pitch]

  # fences that no grid point reaches get a group at their centre
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set reached 0
    foreach point $points {
      lassign $point x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # cells beyond the reach of the grid and fence groups. These groups stand in
  # the top's port band, and hold no flop: the clock trees took four leaf
  # buffers into the channel and strip feet for the band's flops, and their
  # wires over the lanes' Metal5 left the router short there.
  set gridded [llength $points]
  lappend points {*}[spare_channel_points $spare_reach]
  lappend points {*}[spare_reach_points $points $spare_reach]

  # clock nets of the flops, in the group's order: each at the clock pin of
  # the named register, ahead of the tree
  set clock_nets {}
  foreach pattern $spare_clock_registers {
    set clock_net ""
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        break
      }
    }
    if {$clock_net eq "" || $clock_net eq "NULL"} {
      error "spares: no clock net at a register named $pattern"
    }
    lappend clock_nets $clock_net
    puts "spares: flop clock [$clock_net getName], from $pattern"
  }
  set flops [llength [lmap master_name $spare_group {
    expr {[dict exists $::scan_twin $master_name] ? $master_name : [continue]}}]]
  if {$flops != [llength $clock_nets]} {
    error "spares: a group holds $flops flops and spare_clock_registers names [llength $clock_nets] clocks"
  }

  set tie_master [$db findMaster $spare_tie]
  set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}] 0]
  set index 0
  set cells 0
  set area 0.0
  foreach point $points {
    lassign $point x y
    set group [format "spare_g%02d" $index]
    set fence [spare_fence $x $y]
    set members {}
    set inputs {}
    set kinds [dict create]
    set flop 0
    foreach master_name $spare_group {
      if {$index >= $gridded && [dict exists $::scan_twin $master_name]} {
        continue
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        error "spares: no cell $master_name in the libraries"
      }
      set kind [spare_kind $master_name]
      dict incr kinds $kind
      set count [dict get $kinds $kind]
      set name "${group}_${kind}_[string index abcdefgh [expr {$count - 1}]]"
      set inst [odb::dbInst_create $block $master $name]
      lappend members $inst
      if {[string match *antenna* $master_name]} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || ([is_register $inst] && [$mterm getName] eq "CLK")} {
          [$inst findITerm [$mterm getName]] connect [lindex $clock_nets $flop]
          incr flop
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
    # ties, spare_tie_fanout input pins each
    set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set k 0} {$k < $ties} {incr k} {
      set tie [odb::dbInst_create $block $tie_master "${group}_tie_$k"]
      set net [odb::dbNet_create $block "${group}_lo_$k"]
      [$tie findITerm [$tie_output getName]] connect $net
      foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $tie
    }
    foreach inst $members {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      if {![is_register $inst]} {
        $inst setDoNotTouch 1
      }
      if {$fence ne ""} {
        $fence addInst $inst
      }
      incr cells
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts [format "spares: group %s of %d cells at %.2f %.2f%s" $group [llength $members] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$fence ne "" ? " in region [$fence getName]" : ""}]]
    incr index
  }
  puts [format "spares: %d groups, %d cells, %.0f um2 at a pitch of %.1f um" $index $cells $area $spare_pitch]
}

place_spares
