# cells of the top's port band by class and place: ODB=build/tch_top/finish.odb [BAND=60]
read_db $::env(ODB)
set band 60.0
if {[info exists ::env(BAND)]} {
  set band $::env(BAND)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tch_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set lane_bottom [lindex $lanes 0 1]

proc cell_class {name master} {
  switch -glob -- $name {
    lane_antenna_* { return "lane diode" }
    hold* { return "hold buffer" }
    input* - output* - port_buffer* { return "port buffer" }
    *spare* { return "spare" }
  }
  switch -glob -- $master {
    sg13g2_antennanp { return "diode" }
    sg13g2_sdf* - sg13g2_df* { return "flop" }
    sg13g2_buf* - sg13g2_dly* { return "buffer" }
  }
  return "logic"
}

# places: under a lane, the band's ends in the channels and column, and
# above the rows under the lanes
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tch_lane" || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y >= $band} {
    continue
  }
  if {$y >= $lane_bottom} {
    set place "above the rows"
  } else {
    set place "band ends"
    foreach lane $lanes {
      if {$x >= [lindex $lane 0] && $x < [lindex $lane 2]} {
        set place "under a lane"
      }
    }
  }
  dict incr counts [list $place [cell_class [$inst getName] $master]]
}
foreach key [lsort [dict keys $counts]] {
  puts [format "census: %-16s %-12s %5d" [lindex $key 0] [lindex $key 1] [dict get $counts $key]]
}
