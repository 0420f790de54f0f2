set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# lanes, numbered by the pin-electronics ports they drive
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tch_lane"} {
    continue
  }
  set index ""
  foreach bterm [[[$inst findITerm pe_tx_oe] getNet] getBTerms] {
    regexp {^pe_tx(\d)_oe$} [$bterm getName] -> index
  }
  if {$index eq ""} {
    error "no pe_tx*_oe port on the net of [$inst getName]/pe_tx_oe"
  }
  lappend lanes [list $index $inst]
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# top cell area with every flop at its scan twin
set cell_area 0.0
set sram_area 0.0
set command_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match u_cmd_capture.* [$inst getName]] && [is_register $inst]} {
    set command_area [expr {$command_area + $area}]
  }
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the corridor is as high as the SRAM row, its halo, the band of flops under
# it and a routing channel above the lanes. The command column takes the
# width that the area limit leaves, since the lanes and the SRAM row close
# it on three sides and the command capture logic has no other place near
# its FIFO registers.
set margin_x $top_margin_x
set margin_y $top_margin_y
set sram_height [tcl::mathfunc::max {*}[lmap inst [sram_instances] {microns [[$inst getMaster] getHeight]}]]
set corridor [expr {ceil(($sram_height + $row_height + $macro_halo + $macro_band + $corridor_channel) / $row_height) * $row_height}]
set die_height [expr {$south_band + $lane_height + $corridor + 2 * $margin_y}]
set column [expr {floor(($die_area_max / $die_height - 2 * $margin_x - 4 * $lane_width - 2 * $lane_channel) / $site_width) * $site_width}]
set column_for_fifos [expr {$command_area / $utilization / $lane_height}]
if {$column_for_fifos > $column} {
  puts [format "warning: the command FIFO registers need a column of %.1f um, %.1f um wider than the area allows" \
    $column_for_fifos [expr {$column_for_fifos - $column}]]
}
set core_height [expr {$south_band + $lane_height + $corridor}]
set core_width [expr {4 * $lane_width + 2 * $lane_channel + $column}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set own_area [expr {$core_width * $core_height - 4 * $lane_width * $lane_height}]
puts [format "outline: cells %.0f um2 x %.2f, SRAMs %.0f um2, own area %.0f um2 (%.1f%% at that growth)" \
  $cell_area $area_growth $sram_area $own_area [expr {100 * ($cell_area * $area_growth + $sram_area) / $own_area}]]
puts [format "outline: lanes %.2f x %.2f um, column %.2f um (%.1f um for the FIFO registers), corridor %.2f um, die %.2f x %.2f um (%.3f mm2, %.2f:1)" \
  $lane_width $lane_height $column $column_for_fifos $corridor $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {$die_width * $die_height > $die_area_max} {
  puts [format "warning: the die is over its area limit of %.3f mm2" [expr {$die_area_max / 1e6}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# lanes in a row along the south, above the port band
set core_lx $margin_x
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set lane_y [expr {$margin_y + $south_band}]
set x $core_lx
set lane_x {}
foreach inst $lanes gap [list $lane_channel $column $lane_channel 0] {
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  set x [expr {$x + $lane_width + $gap}]
}
set column_lx [expr {[lindex $lane_x 1] + $lane_width}]
set column_ux [expr {[lindex $lane_x 2]}]
set lane_top [expr {$lane_y + $lane_height}]

# SRAMs side by side at the north edge, pins facing south, centred over the
# command column, the address maps on either side of the request log
set maps {}
set logs {}
foreach inst [sram_instances] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend maps $inst }
    default { lappend logs $inst }
  }
}
set row [list [lindex $maps 0] {*}$logs {*}[lrange $maps 1 end]]
set row_width [expr {$sram_gap * ([llength $row] - 1)}]
foreach inst $row {
  set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
}
set x [snap [expr {($column_lx + $column_ux - $row_width) / 2}] $site_width]
set sram_lx $x
foreach inst $row {
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($core_uy - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $sram_gap}]
}
set sram_ux [expr {$x - $sram_gap}]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $row {lindex [macro_box $inst] 1}]]

# rows run close to the lanes, so that the narrow channels between them
# keep some rows; the SRAMs get their gaps from their keep-outs
cut_rows -halo_width_x $lane_gap -halo_width_y $row_gap
add_macro_keepouts

# the lane pins under the SRAM row leave sideways in the channel between
# the lanes and the flop bands
set channel_uy [expr {$sram_bottom - $macro_halo - $macro_band}]
puts [format "corridor: SRAMs %.1f..%.1f um from %.1f um up, halo and band down to %.1f, channel %.1f um" \
  $sram_lx $sram_ux $sram_bottom $channel_uy [expr {$channel_uy - $lane_top}]]

# south pins, each right below the lane pin it feeds
set south {}
set south_x {}
foreach inst $lanes index {0 1 2 3} {
  set origin [lindex $lane_x $index]
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^pe_(rx|tx)_(data|strb|oe)(\[\d+\])?$} $name -> direction kind bit]} {
      continue
    }
    set port "pe_${direction}${index}_${kind}$bit"
    set box [$mterm getBBox]
    set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    lappend south $port
    dict lappend south_x $index $x
  }
}

# command group between lanes 1 and 2, in bit order
set command {}
foreach bus {pe_cmd_data pe_cmd_ck rx_clk rx_rst_n} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend command [lindex $bit 1]
  }
}
set span_lx [tcl::mathfunc::max {*}[dict get $south_x 1]]
set span_ux [tcl::mathfunc::min {*}[dict get $south_x 2]]
set pitch [expr {floor(($span_ux - $span_lx) / ([llength $command] + 1) / $site_width) * $site_width}]
set x [snap [expr {($span_lx + $span_ux) / 2 - $pitch * ([llength $command] - 1) / 2}] $site_width]
foreach name $command {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "south pins: [llength $south] below the lanes, [llength $command] for the command group at [format %.2f $pitch] um"

# vector bus across the corridor, in from the west and out to the east
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $south || $name in $command} {
    continue
  }
  if {[string match vec_in* $name] || [string match vec_credit* $name]} {
    lappend west $name
  } elseif {[string match vec_out* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set corridor_region [format %.2f-%.2f [expr {$lane_top + 5}] [expr {$core_uy - 5}]]
set_io_pin_constraint -pin_names $west -region left:$corridor_region
set_io_pin_constraint -pin_names $east -region right:$corridor_region
# the north ports sit on both sides of the SRAM row, close to it, so that
# the logic behind them is drawn to the middle of the corridor and not out
# to its ends. They stay off the row itself, whose Metal2 to Metal4 they
# could not cross
set north_lx [expr {max($core_lx, $sram_lx - $north_pin_gap - $north_pin_span)}]
set north_ux [expr {min($core_ux, $sram_ux + $north_pin_gap + $north_pin_span)}]
set_io_pin_constraint -pin_names $north -region top:[format %.2f-%.2f $north_lx $north_ux]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:* -corner_avoidance 10 \
  -exclude top:[format %.2f-%.2f [expr {$sram_lx - $north_pin_gap}] [expr {$sram_ux + $north_pin_gap}]]
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
