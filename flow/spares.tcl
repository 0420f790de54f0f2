# spare-cell reserve
# Sourced by the placement stage once global placement has spread the
# logic, ahead of repair and legalization. A group of spare cells goes to
# each point of a square grid of the level's pitch that falls on a
# placement row, clear of the hard placement blockages. The grid has as
# many points across the core as the pitch fits to the nearest whole
# number, so that no edge strip is much wider than half a pitch; a fence region
# (the top's vector stages) that no point reaches gets one group at its
# centre, and the groups inside a fence join its group. The cells of a group
# are set at its point, and detailed placement spreads them over the free
# sites nearby.
#
# Every input pin of a spare is tied low, by tie cells of at most
# spare_tie_fanout pins each, and no output pin is connected. The flop is
# held in reset by its tie, and its clock pin joins the clock net of the
# error counters, so that it is a sink of their tree and timed like them. Gates, buffers and ties are kept from repair
# by dont_touch; the flop is not, since the tree builder stops on a
# dont_touch register, and no step removes a register. The spare diodes
# are left unconnected, for antenna mends in the metal layers.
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

# the fence region and group that hold a point, if any
proc spare_fence {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc place_spares {} {
  global spare_group spare_tie spare_tie_fanout spare_pitch spare_clock_register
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

  # the flops' clock: the net at the clock pin of the named register, ahead
  # of the tree
  set clock_net ""
  foreach inst [$block getInsts] {
    if {[string match $spare_clock_register [string map {\\ {}} [$inst getName]]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      break
    }
  }
  if {$clock_net eq "" || $clock_net eq "NULL"} {
    error "spares: no clock net at a register named $spare_clock_register"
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
    foreach master_name $spare_group {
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
          [$inst findITerm [$mterm getName]] connect $clock_net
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
      [expr {$fence ne "" ? " in fence [$fence getName]" : ""}]]
    incr index
  }
  puts [format "spares: %d groups, %d cells, %.0f um2 at a pitch of %.1f um" $index $cells $area $spare_pitch]
}

place_spares
