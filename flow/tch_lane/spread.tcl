# cells along the south edge
# the receive sample flops, their port buffers and the rx_clk buffers and
# leaves that drive them gather in the rows along the south pins at about
# five times the lane's mean power density, and in the run of Release 1.3
# those rows stood 0.066% above their surroundings on both rails, drawn
# through the same via stacks as the sparse rows above. Each is padded by
# half its own width on either side, so that the band takes twice the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set band_top [expr {[[$block getCoreArea] yMin] + round($south_band_height * $dbu)}]
set spread 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] >= $band_top} {
    continue
  }
  set padding [expr {([[$inst getMaster] getWidth] / $site + 1) / 2}]
  set_placement_padding -instances [get_cells [$inst getName]] -left $padding -right $padding
  incr spread
}
puts "spread: $spread cells along the south edge"

# rows along the SRAM bands
# A row that runs along the north or south edge of an SRAM's keep-out and
# band feeds the band's drivers and loads from one rail. Under the fail log
# of Release 1.5 such rows were 99% full and stood 0.065% above their
# surroundings. Cells there are padded by one site on either side. A partial
# placement blockage was tried for this, and placement left the rows empty.
set core_ly [[$block getCoreArea] yMin]
set core_uy [[$block getCoreArea] yMax]
set depth [expr {round($band_edge_depth * $dbu)}]
set strips {}
foreach region [$block getRegions] {
  if {![string match band_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    lassign $closed lx ly ux uy
    if {[$other xMin] <= $ux && $lx <= [$other xMax] && [$other yMin] <= $uy && $ly <= [$other yMax]} {
      set closed [list [expr {min($lx, [$other xMin])}] [expr {min($ly, [$other yMin])}] \
        [expr {max($ux, [$other xMax])}] [expr {max($uy, [$other yMax])}]]
    }
  }
  lassign $closed lx ly ux uy
  lappend strips [list $lx [expr {max($core_ly, $ly - $depth)}] $ux $ly]
  lappend strips [list $lx $uy $ux [expr {min($core_uy, $uy + $depth)}]]
}
set padded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
      incr padded
      break
    }
  }
}
puts "spread: $padded cells along the SRAM bands"
