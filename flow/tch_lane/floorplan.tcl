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
# the lane core holds the area after the clock tree and repair at the target
# utilization. Its height solves the die plan: with the die at its aspect,
# the die width (four lanes, two channels, the column and the margins) over
# the die height (lane, port band, corridor and margins) gives
#   aspect * height^2 + (aspect * fixed_height - fixed_width) * height - 4 * area = 0
set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set fixed_height [expr {2 * $lane_margin_y + 2 * $top_margin_y + $south_band + $corridor_height}]
set fixed_width [expr {8 * $lane_margin_x + 2 * $top_margin_x + 2 * $lane_channel + $column_width}]
set b [expr {$die_aspect * $fixed_height - $fixed_width}]
set height [expr {(-$b + sqrt($b * $b + 16.0 * $die_aspect * $core_area)) / (2.0 * $die_aspect)}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
if {[info exists lane_core_size]} {
  puts [format "outline: die plan asks for core %.2f x %.2f um, kept at the published %.2f x %.2f um" \
    $core_width $core_height {*}$lane_core_size]
  lassign $lane_core_size core_width core_height
}
set margin_x $lane_margin_x
set margin_y $lane_margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 x %.2f, macros %.0f um2, at %.0f%% core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $area_growth $macro_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]
set chip_width [expr {4 * $die_width + $fixed_width - 8 * $lane_margin_x}]
set chip_height [expr {$die_height + $fixed_height - 2 * $lane_margin_y}]
puts [format "outline: chip %.2f x %.2f um, %.3f mm2, %.2f:1" $chip_width $chip_height \
  [expr {$chip_width * $chip_height / 1e6}] [expr {$chip_width / $chip_height}]]
if {$chip_width * $chip_height > $die_area_max} {
  puts [format "warning: the chip is over its area limit of %.3f mm2" [expr {$die_area_max / 1e6}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# macros
# both banks are stacked at the north, pins facing south, each with a band
# for its data flops below it. A routing channel under each band takes the
# wires that leave that bank sideways: without it global routing found
# about 700 nets for 300 tracks past the lower bank, and at 30 um it still
# overflowed by some 640 tracks where the upper band meets the east side
# channel. The fail log sits in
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
# spread evenly over the whole width in port order, so that neither the port
# flops above the upper bank nor the top's wires into the lane bunch up. The
# clocks and resets come first, over the west side channel, since their
# wires run the length of the lane and would otherwise go round the banks.
set north_order {clk_core rx_clk core_rst_n rx_rst_n vec_lane vec_credit fifo_* drq_* cmp_*
  scan_* tbl_* lreg_* bist_* lane_irq}
set north {}
foreach pattern $north_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $south || $name in $north} {
      continue
    }
    if {[regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - index] && [string match $pattern $bus]} {
      lappend bits [list $bus [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
    lappend north [lindex $bit 2]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $south && [$bterm getName] ni $north} {
    error "north pin [$bterm getName] has no place in the port order"
  }
}
set edge_gap 10.0
set pitch [expr {floor(($die_width - 2 * $edge_gap) / ([llength $north] - 1) / $site_width) * $site_width}]
set x [snap [expr {$die_width / 2 - $pitch * ([llength $north] - 1) / 2}] $site_width]
foreach name $north {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "north pins: [llength $north] at [format %.2f $pitch] um"

# the buffers of synthesis go before placement, which would otherwise have
# to place them before their loads
remove_buffers
