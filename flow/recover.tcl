set stage recover
set previous cts
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set started [clock seconds]
set block [ord::get_db_block]

# cell sizes before recovery
proc cell_sizes {block} {
  set sizes [dict create]
  foreach inst [$block getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  return $sizes
}
set before [cell_sizes $block]
set report $build_dir/recover.rpt
estimate_parasitics -placement
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}

# power recovery
# Every path with slack beyond the margin gives it up for smaller cells and
# fewer buffers. The margin keeps what global routing takes from setup on
# the way to the extracted wires, where the ECO stage repairs again.
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $hold_margin

# a level's own spreading of crowded cells, which legalization carries out
if {[file exists $flow_dir/$level/spread.tcl]} {
  source $flow_dir/$level/spread.tcl
}
detailed_placement
check_placement

# what changed
set after [cell_sizes $block]
set resized 0
set removed 0
set added 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[dict get $after $name] ne $master} {
    incr resized
  }
}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    incr added
  }
}
set summary "recover: $resized cells resized, $removed removed, $added added"
puts $summary

estimate_parasitics -placement
set file [open $report a]
puts $file $summary
close $file
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $build_dir/recover.odb
write_def $build_dir/recover.def
puts "recover: [expr {[clock seconds] - $started}] s"
