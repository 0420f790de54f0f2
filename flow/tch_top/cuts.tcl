# track cuts over the lanes and across the column, against the plan's limit
# of 70% of the free tracks
set track_share_max 0.70
set report $build_dir/track_cuts.rpt
set out [open $report w]
puts $out [format "cuts over the lanes (Metal5 over the lane and the top's bands) and across the die (Metal2 and Metal4 outside lanes and SRAMs); limit %.0f%%" [expr {100 * $track_share_max}]]
puts $out [format "%-9s %9s  %-8s %6s %7s %6s" cut at place nets tracks use]
set worst [dict create over_lane {0.0 0} across {0.0 0}]
set over 0
foreach cut [track_cuts 50.0 0.48 0.42] {
  lassign $cut kind at place nets tracks
  set share [expr {double($nets) / max($tracks, 1)}]
  if {$share > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $share $at]
  }
  if {$share > $track_share_max} {
    incr over
  }
  puts $out [format "%-9s %9.1f  %-8s %6d %7d %5.1f%%" $kind $at $place $nets $tracks [expr {100 * $share}]]
}
set summary [format "worst cut over a lane %.1f%% at x = %.0f um, across the die %.1f%% at y = %.0f um, %d cuts over %.0f%%" \
  [expr {100 * [lindex [dict get $worst over_lane] 0]}] [lindex [dict get $worst over_lane] 1] \
  [expr {100 * [lindex [dict get $worst across] 0]}] [lindex [dict get $worst across] 1] $over [expr {100 * $track_share_max}]]
puts $out $summary
close $out
puts "cuts: $summary"
