# constraints of one mode, from a finished level: LEVEL=tch_top MODE=shift OUT=FILE.sdc
set stage handoff
set previous finish
source [file join [file dirname [info script]] settings.tcl]
set rules $platform_dir/rcx_patterns.rules

# constraints
# the layout's own margins stay out of the written file, which is read
# as sign-off reads the mode's constraints. The ports' reference pins are
# chosen on extracted wires at the slow corner.
unset -nocomplain shift_hold_margin south_hold_margin command_hold_margin vec_out_setup_margin
define_corners slow
read_liberty [dict get $cell_lib slow]
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner slow].lib
}
if {$level eq "tch_top"} {
  read_liberty $build_root/tch_lane/tch_lane_slow.lib
}
read_db $build_dir/$previous.odb
extract_parasitics -for_timing -ext_model_file $rules

set ::clock_tree_built 1
read_sdc $root/constraints/${level}_$::env(MODE).sdc
write_sdc $::env(OUT)
