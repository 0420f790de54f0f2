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
if {$stage eq "route"} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
