# port buffers
# every port that switches meets a buffer first; the south ones go to the
# band under the lanes, at their pins. Repair keeps them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# port band
# the south port buffers stay in the band under the lanes. The band is open
# to other cells, since the hold buffers of the south ports belong there
# too: fenced off, one went to the edge strip and left a lane pin's net
# over the antenna rule. The lanes' shared buses, which repair once strung
# through the band, are buffered at the column below.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_ly [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tch_lane" ? [[$inst getBBox] yMin] : [continue]}}]]
set region [odb::dbRegion_create $block port_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $lane_ly
set group [odb::dbGroup_create $region port_band]
set members 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(pe_|rx_clk$|rx_rst_n$)} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      $group addInst [$iterm getInst]
      incr members
    }
  }
}
puts "port band: $members port buffers"

# shared lane buses
# a bus that reaches several lanes gets one strong buffer at each side of
# the command column, which drives the lanes on that side across the
# lanes' Metal5, and is kept from repair
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tch_lane" ? $inst : [continue]}}]]
set column_lx [[[lindex $lanes 1] getBBox] xMax]
set column_ux [[[lindex $lanes 2] getBBox] xMin]
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set sides [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "tch_lane"} {
      dict lappend sides [expr {[[$inst getBBox] xMin] < $column_lx ? "west" : "east"}] $iterm
    }
  }
  if {[llength [dict get $sides west]] + [llength [dict get $sides east]] < 2} {
    continue
  }
  dict for {side iterms} $sides {
    if {[llength $iterms] == 0} {
      continue
    }
    set name "lane_bus_${side}_$shared"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_bus_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
      set y [expr {$y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    }
    set y [expr {$y / [llength $iterms]}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set x [expr {$side eq "west" ? $column_lx + 2 * $site : $column_ux - 40 * $site}]
    $buffer setLocation [expr {$x / $site * $site}] [expr {([$core yMin] + ($y - [$core yMin]) / $row * $row)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $output setDoNotTouch 1
  }
  incr shared
}
puts "shared lane buses: $shared nets, a buffer at each side of the column"

# lane channels
# the channels between the lanes take the top's wires down onto the outer
# lanes' pins, so global placement keeps logic out of them; repair and the
# clock tree may still use their rows
foreach left [list [lindex $lanes 0] [lindex $lanes 2]] right [list [lindex $lanes 1] [lindex $lanes 3]] {
  set blockage [odb::dbBlockage_create $block [[$left getBBox] xMax] [[$left getBBox] yMin] \
    [[$right getBBox] xMin] [[$left getBBox] yMax]]
  $blockage setSoft
}
