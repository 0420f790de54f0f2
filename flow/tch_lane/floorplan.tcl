set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop at its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the lane's height is what the die height leaves beside the top's port
# band and corridor. Its width follows from the area after the clock tree
# and repair at the target utilization.
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set core_height [expr {floor(($die_height_max - 4 * $row_height - $south_band - $corridor_height) \
  / $row_height) * $row_height}]
set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 x %.2f, macros %.0f um2, at %.0f%% core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $area_growth $macro_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# macros
# both banks are stacked at the north, pins facing south, each with a band
# for its data flops below it. A routing channel under the upper band takes
# the wires that leave that bank sideways: without it global routing found
# about 700 nets for 300 tracks past the lower bank. The fail log sits in
# the middle of the lane, beside the compare logic, and leaves both side
# channels free.
set core_lx $margin_x
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set banks {}
set fail_logs {}
foreach inst [sram_instances] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend fail_logs $inst }
  }
}
set step [expr {$macro_halo + $macro_band + $macro_gap + $bank_channel}]
set top [expr {$core_uy - $north_band}]
foreach inst [concat $banks $fail_logs] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap [expr {$core_lx + ($core_width - $width) / 2}] $site_width]
  set y [snap [expr {$top - $height}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y - $step}]
}

cut_rows -halo_width_x $macro_gap -halo_width_y $macro_gap
add_macro_keepouts

# south pins
# pin-electronics ports are spread evenly in bit order, receive buses first,
# so that the top can put its own pins straight below them. The pitch leaves
# room at both ends of the edge for the top's command pins beside lanes 1
# and 2.
set south {}
foreach bus {pe_rx_data pe_rx_strb pe_tx_data pe_tx_strb pe_tx_oe} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend south [lindex $bit 1]
  }
}
set pitch $south_pin_pitch
set x [snap [expr {$die_width / 2 - $pitch * ([llength $south] - 1) / 2}] $site_width]
foreach name $south {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "south pins: [llength $south] at [format %.2f $pitch] um"

# north pins
# the banks block Metal1 to Metal4, so the north pins stay over the side
# channels and the outer ends of the banks
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $south} {
    lappend north [$bterm getName]
  }
}
set bank_box [macro_box [lindex $banks 0]]
set closed_lx [expr {[lindex $bank_box 0] + $north_pin_reach}]
set closed_ux [expr {[lindex $bank_box 2] - $north_pin_reach}]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:* -exclude left:* -exclude right:* \
  -exclude top:[format %.2f $closed_lx]-[format %.2f $closed_ux] \
  -corner_avoidance 10 -min_distance $north_pin_spacing -min_distance_in_tracks
puts "north pins: [llength $north]"
