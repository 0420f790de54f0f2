set stage eco
set previous route
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the repair on extracted wires is a command of the layout tool alone, and
# a level that asks for it can't be finished without it
if {![info exists routed_setup_margin]} {
  error "eco: $level sets no routed_setup_margin"
}
if {[info procs routed_repair] eq ""} {
  error "eco: the layout tool's hooks give no repair on extracted wires (FLOW_HOOKS)"
}

# cells before the change, fill aside
proc placed_cells {block fill_cells} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [placed_cells $block $fill_cells]

# repair on extracted wires. The fillers leave the rows for it and come back
# behind it, and the router then closes what the new cells opened.
set_routing_layers -signal $signal_layers -clock $signal_layers
remove_fillers

# the level's own last fixes go first, so that the repair on extracted wires
# closes the timing that they move
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}

# the limits keep the level's repair margins on extracted wires too
if {![info exists routed_design_margins]} {
  set routed_design_margins $design_repair_margins
}
if {![info exists routed_hold_margin]} {
  set routed_hold_margin $hold_margin
}
routed_repair $routed_setup_margin $routed_hold_margin $platform_dir/rcx_patterns.rules $routed_design_margins

# limits at sign-off's slow corner
# sign-off reads the routed wires at the slow corner with its maximum RC,
# 1.12 times the nominal capacitance that the flow extracts, and found
# drivers left by the repairs up to 5% over their limits. The last repair
# reads the routed wires so scaled at the slow corner.
proc read_routed_parasitics {name} {
  global build_dir platform_dir slow_cap_scale
  set spef $build_dir/$name.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $slow_cap_scale PF" text]} {
    error "eco: no capacitance unit of 1 PF in $spef"
  }
  set file [open $build_dir/${name}_slow.spef w]
  puts -nonewline $file $text
  close $file
  read_spef -corner slow $build_dir/${name}_slow.spef
  read_spef -corner fast $spef
}
read_routed_parasitics eco_routed
repair_design -cap_margin $slow_cap_margin -slew_margin $slow_slew_margin

# setup at sign-off's slow corner
# the repair on extracted wires reads the nominal capacitance, and on the
# scaled wires sign-off read the top's longest paths (the vector outputs
# and the command FIFO read index) 0.2 to 0.4 ns worse than the flow, so
# setup is repaired once more on these wires
repair_timing -setup -setup_margin $scaled_setup_margin

# the repairs above can swap a hold delay cell for a buffer of the same
# load (the top's vec_in[97] port cell, which then missed hold by
# 0.016 ns), so the ends that they leave short of hold are repaired again.
# Without a margin: with the flow's 0.1 ns the lane took 685 hold buffers here.
repair_timing -hold -hold_margin 0.0

# a level's own last timing step, which may load other constraints
if {[info procs last_timing_step] ne ""} {
  last_timing_step $before

  # the nets that the last step touched are routed again, and after the
  # top's shift step sign-off read a nand4_1 of the register port's read
  # data at 2.66 ns of slew against 2.507 ns and its path 0.44 ns short of
  # setup, so the limits are repaired once more on the global routes
  estimate_parasitics -global_routing
  repair_design -cap_margin $slow_cap_margin -slew_margin $slow_slew_margin
}
detailed_placement

# antennas
# the repair's reroute leaves nets under dont_touch, such as the scan enable
# tree's, with what it broke, and sign-off read one at a ratio of 294
repair_antennas sg13g2_antennanp -ratio_margin 30

filler_placement $fill_cells
global_connect
set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -bottom_routing_layer $lowest -top_routing_layer $highest

# hold on the routed wires
# the repairs above read the global routes' estimate on the nets that they
# touched. On the extracted wires the top's own timing then read
# vec_credit[2] 0.049 ns short of the flow's hold margin at the fast corner,
# where its port buffer drives the wire to the east edge. Ends that miss
# hold on the extracted wires are repaired once more, and the nets that the
# repair touches are routed again.
read_routed_parasitics eco_final
if {[sta::worst_slack -min] < 0.0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt \
    -bottom_routing_layer $lowest -top_routing_layer $highest
  read_routed_parasitics eco_final
}

# change list
set after [placed_cells $block $fill_cells]
set changes $build_dir/eco_changes.txt
set output [open $changes w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    puts $output [format "added    %-48s %-20s at %.2f %.2f" $name [lindex $cell 0] \
      [expr {[lindex $cell 1] / double($dbu)}] [expr {[lindex $cell 2] / double($dbu)}]]
    dict incr counts added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} {
    puts $output [format "resized  %-48s %s -> %s" $name [lindex $old 0] [lindex $cell 0]]
    dict incr counts resized
  }
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    puts $output [format "moved    %-48s %.2f %.2f -> %.2f %.2f" $name \
      [expr {[lindex $old 1] / double($dbu)}] [expr {[lindex $old 2] / double($dbu)}] \
      [expr {[lindex $cell 1] / double($dbu)}] [expr {[lindex $cell 2] / double($dbu)}]]
    dict incr counts moved
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    puts $output [format "removed  %-48s %s" $name [lindex $cell 0]]
    dict incr counts removed
  }
}
close $output
puts [format "eco: %d cells added, %d removed, %d resized, %d moved (list in %s)" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $changes]
set file [open $changes r]
puts -nonewline [read $file]
close $file

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# reports, on the extracted wires
set report $build_dir/eco.rpt
check_antennas
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wire_length -detailed_route -summary}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_checks -path_delay min -format end -digits 3 -group_path_count 5}
puts "eco: [expr {[clock seconds] - $started}] s"
