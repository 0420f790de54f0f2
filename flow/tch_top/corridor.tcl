# horizontal tracks at vertical cuts of the corridor, against the plan's
# limit of 70%. Cuts between the lanes also have the command column or a
# lane channel to cross in, so they are listed but not held to the limit.
set track_share_max 0.70
set horizontal_layers {Metal3 Metal5}
lassign [corridor_cuts 50.0 $horizontal_layers 0.42] corridor_ly corridor_uy cuts

set report $build_dir/corridor_tracks.rpt
set out [open $report w]
puts $out [format "corridor %.1f..%.1f um, %.0f um high; horizontal tracks on %s; limit %.0f%%" \
  $corridor_ly $corridor_uy [expr {$corridor_uy - $corridor_ly}] [join $horizontal_layers " and "] \
  [expr {100 * $track_share_max}]]
puts $out [format "%9s  %-14s %6s %8s %8s %8s %6s" x place nets {*}$horizontal_layers tracks use]
set worst_share 0.0
set worst_x 0.0
set over 0
foreach cut $cuts {
  set tracks [lrange $cut 3 end]
  lassign $cut x place nets
  set total [expr [join $tracks +]]
  set share [expr {double($nets) / max($total, 1)}]
  if {[string match lane* $place]} {
    if {$share > $worst_share} {
      set worst_share $share
      set worst_x $x
    }
    if {$share > $track_share_max} {
      incr over
    }
  }
  puts $out [format "%9.1f  %-14s %6d %8d %8d %8d %5.1f%%" $x $place $nets {*}$tracks $total [expr {100 * $share}]]
}
set summary [format "worst cut over a lane at %.1f um uses %.1f%% of its horizontal tracks, %d cuts over %.0f%%" \
  $worst_x [expr {100 * $worst_share}] $over [expr {100 * $track_share_max}]]
puts $out $summary
close $out
puts "corridor: $summary"
