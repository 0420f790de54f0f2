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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# no corridor: the die is as high as the lanes and the port band, and the
# command column between lanes 1 and 2 takes the top's cells at the target
# utilization together with the three SRAMs, their keep-outs and the edge
# strips for the vector bus's port buffers
set margin_x $top_margin_x
set margin_y $top_margin_y
set sram_footprint 0.0
foreach inst [sram_instances] {
  set master [$inst getMaster]
  set sram_footprint [expr {$sram_footprint + ([microns [$master getWidth]] + 2 * $macro_gap) * \
    ([microns [$master getHeight]] + $macro_halo + $macro_gap)}]
}
set core_height [expr {$south_band + $lane_height}]
set rows_needed [expr {$cell_area * $area_growth / $utilization}]
set fixed_width [expr {4 * $lane_width + 2 * $lane_channel + 2 * $edge_strip}]
set column [expr {($rows_needed + $sram_footprint - $south_band * $fixed_width \
  - (2 * $lane_channel + 2 * $edge_strip) * $lane_height) / $core_height}]
set column [expr {ceil($column / $site_width) * $site_width}]
set core_width [expr {$fixed_width + $column}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set own_area [expr {$core_width * $core_height - 4 * $lane_width * $lane_height}]
puts [format "outline: cells %.0f um2 x %.2f, SRAMs %.0f um2 (%.0f um2 with keep-outs), own area %.0f um2, %.0f um2 of rows needed" \
  $cell_area $area_growth $sram_area $sram_footprint $own_area $rows_needed]
puts [format "outline: lanes %.2f x %.2f um, column %.2f um, die %.2f x %.2f um (%.3f mm2, %.2f:1)" \
  $lane_width $lane_height $column $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {$die_width * $die_height > $die_area_max} {
  puts [format "warning: the die is over its area limit of %.3f mm2" [expr {$die_area_max / 1e6}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# lanes in a row along the south, above the port band. Their pins lie on
# their east edges, so the lanes east of the column are mirrored to face it.
set core_lx $margin_x
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set lane_y [expr {$margin_y + $south_band}]
set x [expr {$core_lx + $edge_strip}]
set lane_x {}
foreach inst $lanes gap [list $lane_channel $column $lane_channel 0] orient {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  set x [expr {$x + $lane_width + $gap}]
}
set column_lx [expr {[lindex $lane_x 1] + $lane_width}]
set column_ux [expr {[lindex $lane_x 2]}]
set lane_top [expr {$lane_y + $lane_height}]

# SRAMs stacked at the north of the column against lane 1, pins facing
# south, each with its halo and data flop band below it: the address maps
# first, then the request log. Centred, the stack left two narrow strips
# beside it, which the north pins' wires and the column's own crowded; at
# one side it leaves one wide strip (1,814 tracks of overflow at placement,
# against 6,987 centred).
set stack {}
foreach inst [sram_instances] {
  set kind [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" ? 0 : 1}]
  lappend stack [list $kind [$inst getName] $inst]
}
set top [expr {$core_uy - $north_channel}]
set row {}
foreach item [lsort -index 1 -dictionary [lsort -integer -index 0 $stack]] {
  set inst [lindex $item 2]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {ceil(($column_lx + $lane_gap + $macro_gap) / $site_width) * $site_width}]
  set y [expr {floor(($top - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s at %.2f %.2f" [$inst getName] $x $y]
  lappend row $inst
  set top [expr {$y - $macro_halo - $macro_band - $macro_gap - $sram_channel}]
}
set maps [lrange $row 0 1]

cut_rows -halo_width_x $lane_gap -halo_width_y $row_gap
add_macro_keepouts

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
    set offset [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$inst getOrient] eq "MY"} {
      set offset [expr {$lane_width - $offset}]
    }
    set x [expr {$origin + $offset}]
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

# vector bus in from the west edge and out at the east edge, on Metal5 over
# the lanes, level with the column's free rows below its SRAM stack, so that
# it runs straight through the three stages there; north ports over the
# column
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
set stack_ly [expr {[tcl::mathfunc::min {*}[lmap inst $row {lindex [macro_box $inst] 1}]] - $macro_halo - $macro_band}]
set vec_region [format %.2f-%.2f [expr {$stack_ly - $vec_pin_span}] [expr {$stack_ly - $row_height}]]
set_io_pin_constraint -pin_names $west -region left:$vec_region
set_io_pin_constraint -pin_names $east -region right:$vec_region
set stack_ux [tcl::mathfunc::max {*}[lmap inst $row {lindex [macro_box $inst] 2}]]
set_io_pin_constraint -pin_names $north -region top:[format %.2f-%.2f [expr {$stack_ux + $macro_gap}] [expr {$column_ux - $north_pin_gap}]]
place_pins -hor_layers $vec_pin_layer -ver_layers $pin_layer_vertical \
  -min_distance 1 -min_distance_in_tracks -exclude bottom:* -corner_avoidance 10
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"

# west pins spread
# the pin placer packs the west pins at its minimum distance into little
# more than half of their band, and their port buffers, which stand at the
# pins, drew six to a row of the west strip, 0.11% above their surroundings
# in the run of Release 1.3. The pins keep their order and are spread
# evenly over the band.
set order [lsort -real -index 1 [lmap name $west {
  set box [[$block findBTerm $name] getBBox]
  list $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}]]
lassign [split $vec_region -] band_ly band_uy
set pitch [expr {($band_uy - $band_ly) / ([llength $order] - 1)}]
set y $band_ly
foreach item $order {
  place_pin -pin_name [lindex $item 0] -layer $vec_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "west pins: %d spread at %.2f um from %.2f um" [llength $order] $pitch $band_ly]
