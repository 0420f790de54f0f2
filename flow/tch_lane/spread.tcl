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
