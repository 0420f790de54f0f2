source $flow_dir/$level/rules.tcl
set block [ord::get_db_block]

# lane clocks
# the lane clock nets keep the trees' spacing rule on every level, since
# the rule may sit on fewer levels of the trees than the lane feeds span
rule_lane_clocks
write_ruled_nets $build_dir/${stage}_rules.tsv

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
