set stage route
set previous recover
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set started [clock seconds]

# layers, with the level's own global-route adjustments in place of the
# platform's
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# global route and repair on its wires
global_route -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_design {*}$design_repair_margins
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin

# a level's own spreading of crowded cells, which legalization carries out
if {[file exists $flow_dir/$level/spread.tcl]} {
  source $flow_dir/$level/spread.tcl
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# fill goes in before the detailed route so that the router sees it. Decap
# cells are left out, since they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect

# detailed route
set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $lowest -top_routing_layer $highest

# reports
set report $build_dir/route.rpt
check_antennas
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_wire_length -detailed_route -summary}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}

write_db $build_dir/route.odb
write_def $build_dir/route.def
puts "route: [expr {[clock seconds] - $started}] s"
