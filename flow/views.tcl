# abstract and timing views of a hardened level, from the database of STAGE,
# one corner a session: LEVEL=tch_lane STAGE=place CORNER=slow
set stage views
set previous $::env(STAGE)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

# the clock port's driving cell would be counted into every arc of the
# model, so the views are written from ideal input drivers.
set_drive 0 [all_inputs]
switch $previous {
  floorplan - place - cts {
    estimate_parasitics -placement
  }
  default {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  }
}
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) -cell_name $level \
  $build_dir/${level}_$::env(CORNER).lib

# the abstract closes every layer the lane uses over its whole area: from a
# database before routing, the default abstract left Metal2 to Metal4 mostly
# open, and the top routed across the lanes
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
