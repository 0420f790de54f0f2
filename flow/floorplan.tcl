set stage floorplan
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/procs.tcl

source $flow_dir/$level/floorplan.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/constraints.tcl
add_macro_bands
source $flow_dir/$level/pdn.tcl

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
