# libraries
# a view of the lane is written with one corner loaded, since with both the
# fast view takes the slow clock-to-output.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_lib $corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
  }
  if {$level eq "tch_top"} {
    read_liberty -corner $corner $lane_view_dir/tch_lane_$corner.lib
  }
}

# design
if {$stage eq "floorplan"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/${master}.lef
  }
  if {$level eq "tch_top"} {
    read_lef $lane_lef
  }
  read_verilog $netlist
  link_design $level
} else {
  read_db $build_dir/$previous.odb
}

# the floorplan reads its constraints after the scan swap, which rebuilds
# every flop that an exception may name.
if {$stage ne "floorplan"} {
  source $flow_dir/constraints.tcl
}
