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
# the command column has a set width, which holds the command FIFO registers
# and the handshake engine. The die is as wide as the four lanes, their
# channels and the column, and as high as the area limit then allows. Above
# the lanes and the port band, the corridor takes the rest: the SRAM row,
# its halo, the band of flops under it and a routing channel between that
# band and the lanes, through which every net from the column to the lanes
# under the SRAM row and every east-west bus passes.
set margin_x $top_margin_x
set margin_y $top_margin_y
set sram_height [tcl::mathfunc::max {*}[lmap inst [sram_instances] {microns [[$inst getMaster] getHeight]}]]
set column $command_column
set column_for_fifos [expr {$command_area / $utilization / $lane_height}]
if {$column_for_fifos > $column} {
  puts [format "warning: the command FIFO registers need a column of %.1f um, %.1f um wider than the plan's" \
    $column_for_fifos [expr {$column_for_fifos - $column}]]
}
set core_width [expr {4 * $lane_width + 2 * $lane_channel + $column}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {floor($die_area_max / $die_width / $row_height) * $row_height}]
set corridor [expr {$die_height - 2 * $margin_y - $south_band - $lane_height}]
set corridor_channel [expr {$corridor - $sram_height - $row_height - $macro_halo - $macro_band}]
if {$corridor_channel < $corridor_channel_min} {
  error [format "the corridor leaves a channel of %.1f um under the SRAM row, less than %.1f um" \
    $corridor_channel $corridor_channel_min]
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

# SRAMs at the north edge, pins facing south, at the two ends of the
# corridor: address map 0 over lane 0, address map 1 over lane 3 with the
# request log beside it. A row of all three over the command column closed
# Metal1 to Metal4 over 1,290 um of the corridor, and with the request log
# alone there the column's nets still crowded round it, so the corridor
# over the column and the inner lanes is kept free of macros.
set maps {}
set logs {}
foreach inst [sram_instances] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend maps $inst }
    default { lappend logs $inst }
  }
}
set maps [lmap item [lsort -dictionary -index 0 [lmap inst $maps {list [$inst getName] $inst}]] {lindex $item 1}]
set row [list [list [lindex $maps 0] $core_lx]]
set x $core_ux
foreach inst [concat [lrange $maps 1 end] $logs] {
  set x [expr {floor(($x - [microns [[$inst getMaster] getWidth]]) / $site_width) * $site_width}]
  lappend row [list $inst $x]
  set x [expr {$x - $sram_gap}]
}
foreach item $row {
  lassign $item inst x
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($core_uy - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s at %.2f %.2f" [$inst getName] $x $y]
}
set row [lmap item $row {lindex $item 0}]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $row {lindex [macro_box $inst] 1}]]
set west_ux [lindex [macro_box [lindex $maps 0]] 2]
set east_lx [tcl::mathfunc::min {*}[lmap inst [lrange $row 1 end] {lindex [macro_box $inst] 0}]]

# rows run close to the lanes, so that the narrow channels between them
# keep some rows; the SRAMs get their gaps from their keep-outs
cut_rows -halo_width_x $lane_gap -halo_width_y $row_gap
add_macro_keepouts

# the lane pins under the SRAMs are reached through the channel between the
# lanes and the flop bands
set channel_uy [expr {$sram_bottom - $macro_halo - $macro_band}]
puts [format "corridor: free of SRAMs over %.1f..%.1f um, SRAMs from %.1f um up, halo and band down to %.1f, channel %.1f um" \
  $west_ux $east_lx $sram_bottom $channel_uy [expr {$channel_uy - $lane_top}]]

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
# the vector bus pins stay below the address maps at both ends
set corridor_region [format %.2f-%.2f [expr {$lane_top + 5}] [expr {$sram_bottom - 5}]]
set_io_pin_constraint -pin_names $west -region left:$corridor_region
set_io_pin_constraint -pin_names $east -region right:$corridor_region
# the north ports sit over the middle of the corridor, centred on the
# column, so that the logic behind them is drawn to the middle and not out
# to its ends
set centre [expr {($column_lx + $column_ux) / 2}]
set north_lx [expr {max($west_ux + $north_pin_gap, $centre - $north_pin_span)}]
set north_ux [expr {min($east_lx - $north_pin_gap, $centre + $north_pin_span)}]
set_io_pin_constraint -pin_names $north -region top:[format %.2f-%.2f $north_lx $north_ux]
# the vector bus needs every track of the edge below the address maps
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 1 -min_distance_in_tracks -exclude bottom:* -corner_avoidance 10 \
  -exclude top:[format %.2f-%.2f $core_lx [expr {$west_ux + $north_pin_gap}]] \
  -exclude top:[format %.2f-%.2f [expr {$east_lx - $north_pin_gap}] $core_ux]
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
