set stage place
set previous floorplan
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/procs.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set started [clock seconds]

# first placement, for the scan order only. A level's fences are set up
# on it, and the placement is redone inside them, so that the chains and the
# scan enable tree are built where the fenced flops will stay.
global_placement -density $place_density
if {[file exists $flow_dir/$level/fences.tcl]} {
  source $flow_dir/$level/fences.tcl
  global_placement -density $place_density
}
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable.tcl

# constraints again, so that the exceptions find the lockup latches
source $flow_dir/constraints.tcl
if {[file exists $flow_dir/$level/place.tcl]} {
  source $flow_dir/$level/place.tcl
}

# placement with the chains, timing-driven: it buffers and sizes as it goes,
# and works with the scan flops in place
global_placement -density $place_density -routability_driven -timing_driven

# the spare-cell reserve, outside the scan chains, ahead of repair
source $flow_dir/spares.tcl

estimate_parasitics -placement
repair_design {*}$design_repair_margins
repair_timing -setup -setup_margin 0.0

# a level's own spreading of crowded cells, which legalization carries out
if {[file exists $flow_dir/$level/spread.tcl]} {
  source $flow_dir/$level/spread.tcl
}
detailed_placement
improve_placement
detailed_placement
check_placement

# reports
set report $build_dir/place.rpt
estimate_parasitics -placement
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $build_dir/place.odb
write_def $build_dir/place.def

# congestion estimate
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $report -append -quiet [list global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt]
tee -file $report -append -quiet {report_wire_length -global_route -summary}

# the level's own checks on the placed design
if {[file exists $flow_dir/$level/cuts.tcl]} {
  source $flow_dir/$level/cuts.tcl
}
puts "place: [expr {[clock seconds] - $started}] s"
