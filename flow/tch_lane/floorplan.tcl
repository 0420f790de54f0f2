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
# the core holds the cells after the clock tree and repair at the target
# utilization, beside the SRAMs and the rows that their keep-outs take. Its
# width solves the die plan: four lanes, their channels, the edge strips and
# the command column side by side, at the die aspect.
set core_area [expr {$cell_area * $area_growth / $utilization + $lane_macro_footprint}]
set fixed_width [expr {8 * $lane_margin_x + 2 * $top_margin_x + 2 * $lane_channel + 2 * $edge_strip}]
set fixed_height [expr {2 * $lane_margin_y + 2 * $top_margin_y + $south_band}]
set low 600.0
set high 1200.0
for {set step 0} {$step < 60} {incr step} {
  set width [expr {($low + $high) / 2}]
  set lane_height [expr {$core_area / $width + 2 * $lane_margin_y}]
  set die_width [expr {4 * $width + $fixed_width + $column_area / $lane_height}]
  set die_height [expr {$core_area / $width + $fixed_height}]
  if {$die_width / $die_height > $die_aspect} {
    set high $width
  } else {
    set low $width
  }
}
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x $lane_margin_x
set margin_y $lane_margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 x %.2f, macros %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
  $cell_area $area_growth $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
set chip_width [expr {4 * $die_width + $fixed_width - 8 * $lane_margin_x + $column_area / $die_height}]
set chip_height [expr {$die_height + $fixed_height - 2 * $lane_margin_y}]
puts [format "outline: chip about %.2f x %.2f um, %.3f mm2, %.2f:1" $chip_width $chip_height \
  [expr {$chip_width * $chip_height / 1e6}] [expr {$chip_width / $chip_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# macros
# the banks stand upright side by side at the north, turned so that their
# pins face each other across a shared column that holds both data flop
# bands and the drive logic. That column opens onto the logic below, so the
# read data never pass beside a bank. The fail log stands turned against the
# west edge below bank 0, pins east. Lying across the west end of the logic
# it closed 430 um of the way between the logic and the column, and the
# nets between them crowded the 170 um left beside its east end.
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
set bank_top [expr {$core_uy - $north_band}]
foreach inst $banks orient {R90 R270} side {west east} {
  set width [microns [[$inst getMaster] getHeight]]
  set height [microns [[$inst getMaster] getWidth]]
  if {$side eq "west"} {
    set x [snap [expr {$core_lx + $macro_gap}] $site_width]
  } else {
    set x [expr {floor(($core_ux - $macro_gap - $width) / $site_width) * $site_width}]
  }
  set y [expr {floor(($bank_top - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set bank_bottom [tcl::mathfunc::min {*}[lmap inst $banks {lindex [macro_box $inst] 1}]]
foreach inst $fail_logs {
  set height [microns [[$inst getMaster] getWidth]]
  set x [snap [expr {$core_lx + $macro_gap}] $site_width]
  set y [expr {floor(($bank_bottom - $macro_gap - $bank_channel - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R90 -exact
  $inst setPlacementStatus FIRM
}
foreach inst [sram_instances] {
  puts [format "SRAM %s %s at %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] {*}[macro_box $inst]]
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

# side pins
# every port to the top lies on the east edge, so that the lanes west of the
# command column face it as placed and those east of it face it mirrored.
# The banks close the edge above the logic, so the pins are spread in port
# order from just below the banks down to the south edge, the drive and
# table-load ports first, nearest the banks. A try with these beside the
# east bank, reached through a channel over the banks, crowded that channel.
set side_order {tbl_* drq_* bist_* lreg_* cmp_* vec_lane vec_credit fifo_* scan_* lane_irq
  core_rst_n rx_rst_n clk_core rx_clk}
set side {}
foreach pattern $side_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $south || $name in $side} {
      continue
    }
    if {[regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - index] && [string match $pattern $bus]} {
      lappend bits [list $bus [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
    lappend side [lindex $bit 2]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $south && [$bterm getName] ni $side} {
    error "pin [$bterm getName] has no place in the port order"
  }
}
set uy [expr {$bank_bottom - $side_pin_gap}]
set ly [expr {$margin_y + $side_pin_gap}]
set pitch [expr {floor(($uy - $ly) / ([llength $side] - 1) / $row_height * 9) * $row_height / 9}]
set y $uy
foreach name $side {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts "side pins: [llength $side] at [format %.2f $pitch] um from [format %.1f $uy] um down"

# the buffers of synthesis go before placement, which would otherwise have
# to place them before their loads
remove_buffers
