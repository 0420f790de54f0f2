source $flow_dir/$level/rules.tcl
set block [ord::get_db_block]

# lane clocks
# the lane clock nets keep the trees' spacing rule on every level, since
# the rule may sit on fewer levels of the trees than the lane feeds span
rule_lane_clocks
write_ruled_nets $build_dir/${stage}_rules.tsv
route_ruled_first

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

# Metal2 outside the column
# the 30% on Metal2 stands for the access to cell pins, which the column
# and the port rows under the lanes are dense with. The channels and strips
# hold about one cell pin per gcell against nine in the column, so their
# Metal2 takes the 15% of the other layers.
set lanes [lsort -real -index 0 [lmap lane [$block getInsts] {
  expr {[[$lane getMaster] getName] eq "tch_lane" ? [list [[$lane getBBox] xMin] [[$lane getBBox] xMax] [[$lane getBBox] yMin]] : [continue]}}]]
set die [$block getDieArea]
set column_lx [lindex $lanes 1 1]
set column_ux [lindex $lanes 2 0]
set lane_ly [lindex $lanes 0 2]
set_global_routing_layer_adjustment Metal2 $channel_metal2_adjustment
foreach box [list [list $column_lx [$die yMin] $column_ux [$die yMax]] [list [$die xMin] [$die yMin] [$die xMax] $lane_ly]] {
  set_global_routing_region_adjustment [lmap value $box {expr {$value / double($dbu)}}] -layer Metal2 -adjustment $dense_metal2_adjustment
}
