# the lane's abstract carries no antenna values, so a net into or out of a
# lane can break the rule in the layout while the router sees none. An
# antenna diode goes beside each lane input and beside each gate that a lane
# output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tch_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lappend places [[$load getInst] getBBox]
        }
      }
    }
    # the scan enable tree is kept from repair, so it is opened for the
    # diode alone
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation [$place xMin] [$place yMax]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $kept
  }
}
global_connect
detailed_placement
puts "route: $diodes antenna diodes at the lanes"

# Metal5 over the lanes
# the lanes' via stacks leave pads on Metal5 at every rail under each of
# their straps, which close about half of its tracks for the whole width of
# a lane. The global router sees them only where they stand, so the lanes'
# Metal5 capacity is cut to what a straight wire can use.
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tch_lane"} {
    continue
  }
  set box [$lane getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment $lane_metal5_adjustment
}
