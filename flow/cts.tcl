set stage cts
set previous place
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set started [clock seconds]

# a level's own clock wiring ahead of the trees
if {[file exists $flow_dir/$level/cts.tcl]} {
  source $flow_dir/$level/cts.tcl
}

# clock trees
# the kit's fanout limit of 8 binds the tree too, so no leaf cluster is
# larger. The skew bound keeps the tree builder from spending skew on
# timing, which the port budgets at the lane's edge would not allow.
estimate_parasitics -placement
set tree_options {}
if {[info exists cts_apply_ndr]} {
  lappend tree_options -apply_ndr $cts_apply_ndr
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew {*}$tree_options
set ::clock_tree_built 1
read_sdc $sdc_file

# a level's own work on its trees ahead of repair
if {[file exists $flow_dir/$level/trees.tcl]} {
  source $flow_dir/$level/trees.tcl
}

# timing repair behind the tree
estimate_parasitics -placement
repair_design {*}$design_repair_margins
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin

# a level's own spreading of crowded cells, which legalization carries out
if {[file exists $flow_dir/$level/spread.tcl]} {
  source $flow_dir/$level/spread.tcl
}
detailed_placement
check_placement

# reports
set report $build_dir/cts.rpt
estimate_parasitics -placement
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_clock_skew -digits 3}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: [expr {[clock seconds] - $started}] s"
