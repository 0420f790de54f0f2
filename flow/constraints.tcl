# stages behind the clock tree read the constraints with propagated clocks.
if {$stage ne "floorplan" && $previous ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_dont_use $dont_use
# the functional constraints still time some scan paths that cannot be met,
# so setup repair goes on past them and closes the other ends
set_opt_config -close_reachable 1
