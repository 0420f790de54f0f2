# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 straps cross the whole die and feed the lanes' TopMetal1 pins
# from above. TopMetal1 straps in the top's own area feed its rails. The
# lanes draw three quarters of the current, and it enters at five points on
# the die's edges, so the TopMetal2 straps are wide and the TopMetal1
# straps, which carry it from the north taps down through the corridor and
# the column, are twice as dense as the lanes' own: with 6 um TopMetal2 and
# TopMetal1 every 40 um the drop reached 3.2%, and 1.07% with 20 um
# TopMetal2 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.6 -spacing 7.4 -pitch 20.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch 60.0 -offset 6.0
# The via stacks from the rails up to TopMetal1 keep three cuts across, not
# the six that the strap's width holds: at six their 2.6 um pads closed six
# of the 15 Metal2 and Metal4 tracks of every gcell with a strap, in the
# command column every second gcell, and the column's upright edges were the
# top's congested ones (555 of the route stage's 600 congested edges, 37 of
# 75 at three cuts). At two cuts the Metal3 pads, 0.70 x 0.20 um, broke the
# minimum area of 0.144 um2. A stack feeds about 150 um2 of rows, some 7 uA.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $top_strap_cuts
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
define_pdn_grid -name lanes -macro -cells tch_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAM grid
# the SRAM supply pins run upright on Metal4, so Metal5 straps cross every
# pin and carry the current up to TopMetal1.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -halo [list $lane_gap $row_gap $lane_gap $row_gap] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# a TopMetal1 strap of a net at new_x over y1 to y2, with the via stacks of
# its strap at old_x copied along, each centred on the new strap. The strap
# covers the pads of its end vias, which would otherwise stand out of it as
# pieces under the minimum width.
proc local_strap {net old_x new_x y1 y2 width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strap_ly [expr {round($y1 * $dbu)}]
  set strap_uy [expr {round($y2 * $dbu)}]
  set copied 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs($x - $old_x) > $width / 2 || $y < $y1 || $y > $y2} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set origin [$box getViaXY]
      set shift [expr {round(($new_x - $x) * $dbu)}]
      odb::dbSBox_create $swire $via [expr {[lindex $origin 0] + $shift}] [lindex $origin 1] STRIPE
      set strap_ly [expr {min($strap_ly, [$box yMin])}]
      set strap_uy [expr {max($strap_uy, [$box yMax])}]
      incr copied
    }
  }
  set swire [lindex [$net getSWires] 0]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  odb::dbSBox_create $swire $layer [expr {round(($new_x - $width / 2) * $dbu)}] $strap_ly \
    [expr {round(($new_x + $width / 2) * $dbu)}] $strap_uy STRIPE
  return $copied
}

# local VDD strap at the column's east edge
# the lane keep-out cuts the column's last TopMetal1 VDD strap, so the rows
# of its east-most 20 um take VDD from one side only. The vector pipeline's
# last stage and the vec_out drivers stand there, and in the run of 40fea28
# they dropped 0.11% below their surroundings on VDD. A strap of the same
# width stands midway between the last VSS strap and the lane, over the band
# of the vector pins, with the via stacks of its western neighbour copied
# along. Run down to the lanes' south edge, it moved the repair buffers of
# the vector bus into one row there, which then stood 0.13% above its
# surroundings on VSS.
set strap_y1 [expr {$stack_ly - $vec_pin_span}]
set strap_y2 $stack_ly
set strap_width_tm1 2.6
set vdd_net [$block findNet VDD]
set vss_x {}
set vdd_x {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[microns [expr {[$box yMax] - [$box yMin]}]] < $strap_y2 - $strap_y1} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x < $column_lx || $x > $column_ux} {
        continue
      }
      lappend [string tolower $net_name]_x $x
    }
  }
}
set last_vdd [tcl::mathfunc::max {*}$vdd_x]
set last_vss [tcl::mathfunc::max {*}$vss_x]
# The strap is needed only where the keep-out leaves the east-most rows over
# a strap pitch from the last VDD strap; in an outline where the last VSS
# strap stands against the keep-out, the rows have VDD within half a pitch.
set vdd_reach [expr {$column_ux - $lane_gap - $last_vdd}]
if {$vdd_reach <= 20.0} {
  puts [format "pdn: no local VDD strap, the column's last VDD strap is %.2f um from the lane keep-out" $vdd_reach]
} elseif {$last_vss < $last_vdd} {
  error "no VSS strap east of the column's last VDD strap at $last_vdd um"
} else {
  set strap_x [snap [expr {($last_vss + $strap_width_tm1 / 2 + $column_ux - $lane_gap) / 2}] 0.01]
  set copied [local_strap $vdd_net $last_vdd $strap_x $strap_y1 $strap_y2 $strap_width_tm1]
  puts [format "pdn: local VDD strap at x = %.2f um from %.2f to %.2f um, %d vias copied from the strap at %.2f um" \
    $strap_x $strap_y1 $strap_y2 $copied $last_vdd]
}

# channel and strip straps
# a row in a lane channel or an edge strip is shorter than two strap
# pitches of the grid, which left it one via stack of each net. The
# repeaters of the buses down the channels and the port buffers in the
# strips all drew through it, up to 0.17% above their surroundings in the
# run of Release 1.3. The grid's straps there are replaced by four of the
# span's own, two of each net and alternating, at an eighth, three eighths,
# five eighths and seven eighths of its rows, so that no point of a row lies
# further than three eighths of the row from a stack of either net. They run
# the whole height of the core. Their via stacks take the grid's, three cuts
# across (at most strap_cuts, the width of the lanes' own stacks), to leave
# the upright tracks beside them open for the buses down the channels.
set strap_cuts 5
set core_ly $margin_y

# the twin of a stack via with at most strap_cuts cuts
proc narrow_via {via cuts} {
  if {[$via getBottomLayer] eq "NULL" || ![$via hasParams]} {
    return $via
  }
  set params [$via getViaParams]
  if {[$params getNumCutCols] <= $cuts || [[$via getTopLayer] getName] in {TopMetal1 TopMetal2}} {
    return $via
  }
  set name [regsub {_1_\d+_} [$via getName] "_1_${cuts}_"]
  set block [ord::get_db_block]
  set twin [$block findVia $name]
  if {$twin eq "NULL"} {
    set twin [odb::dbVia_create $block $name]
    $twin setViaGenerateRule [$via getViaGenerateRule]
    $params setNumCutCols $cuts
    $twin setViaParams $params
  }
  return $twin
}

# templates: the grid's strap of each net in the west strip
set lane_boxes [lsort -real -index 0 [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq "tch_lane" ? [macro_box $inst] : [continue]}}]]
set spans [list [list $core_lx [lindex $lane_boxes 0 0]] \
  [list [lindex $lane_boxes 0 2] [lindex $lane_boxes 1 0]] \
  [list [lindex $lane_boxes 2 2] [lindex $lane_boxes 3 0]] \
  [list [lindex $lane_boxes 3 2] $core_ux]]
set templates {}
foreach net_name {VDD VSS} {
  set best ""
  set longest 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x < [lindex $spans 0 1] && [$box dy] > $longest} {
        set best $x
        set longest [$box dy]
      }
    }
  }
  if {$best eq "" || [microns $longest] < 0.99 * ($core_uy - $core_ly)} {
    error "no TopMetal1 strap of $net_name over the core's height in the west strip"
  }
  set vias {}
  set fills {}
  set strap_ly ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($x - $best) > $strap_width_tm1 / 2} {
        continue
      }
      if {![$box isVia]} {
        switch [[$box getTechLayer] getName] {
          TopMetal1 {
            set strap_ly [$box yMin]
            set strap_uy [$box yMax]
          }
          Metal5 {
            lappend fills [list [$box yMin] [$box yMax]]
          }
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [narrow_via [$box getBlockVia] $strap_cuts]
      }
      lappend vias [list $via [expr {[lindex [$box getViaXY] 0] - round($best * $dbu)}] [lindex [$box getViaXY] 1]]
    }
  }
  dict set templates $net_name [list $vias $strap_ly $strap_uy $fills]
}

# the grid's straps and stacks in the spans go
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {TopMetal1 Metal5}} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach span $spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

# the TopMetal2 straps of each net, which a copied via must land on
set top_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        dict lappend top_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc on_strap {via x y boxes} {
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "TopMetal2"} {
      continue
    }
    set x1 [expr {$x + [$shape xMin]}]
    set y1 [expr {$y + [$shape yMin]}]
    set x2 [expr {$x + [$shape xMax]}]
    set y2 [expr {$y + [$shape yMax]}]
    foreach box $boxes {
      if {$x1 >= [lindex $box 0] && $y1 >= [lindex $box 1] && $x2 <= [lindex $box 2] && $y2 <= [lindex $box 3]} {
        return 1
      }
    }
    return 0
  }
  return 1
}

# four straps a span
# The template's stacks are copied with at most five cuts, its vias up to TopMetal2
# only where a strap of the net lies under them (the port band's pieces of
# TopMetal2 differ along the die), and its Metal5 fill between the stacked
# pads at the width of the copied pad.
set fill_width 0
foreach item [lindex [dict get $templates VDD] 0] {
  set via [lindex $item 0]
  if {[[$via getBottomLayer] getName] ne "Metal4"} {
    continue
  }
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal5"} {
      set fill_width [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
}
foreach span $spans {
  lassign $span span_lx span_ux
  set row_lx [expr {$span_lx == $core_lx ? $core_lx : $span_lx + $lane_gap}]
  set row_ux [expr {$span_ux == $core_ux ? $core_ux : $span_ux - $lane_gap}]
  set step [expr {($row_ux - $row_lx) / 8}]
  set placed {}
  foreach index {1 3 5 7} net_name {VDD VSS VDD VSS} {
    set x [snap [expr {$row_lx + $index * $step}] 0.01]
    lassign [dict get $templates $net_name] vias strap_ly strap_uy fills
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set origin [expr {round($x * $dbu)}]
    foreach item $vias {
      lassign $item via offset y
      if {[on_strap $via [expr {$origin + $offset}] $y [dict get $top_straps $net_name]]} {
        odb::dbSBox_create $swire $via [expr {$origin + $offset}] $y STRIPE
      }
    }
    foreach fill $fills {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] [expr {$origin - $fill_width / 2}] [lindex $fill 0] \
        [expr {$origin + $fill_width / 2}] [lindex $fill 1] DRCFILL
    }
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] \
      [expr {$origin - round($strap_width_tm1 / 2 * $dbu)}] $strap_ly \
      [expr {$origin + round($strap_width_tm1 / 2 * $dbu)}] $strap_uy STRIPE
    lappend placed [format "%s %.2f" $net_name $x]
  }
  puts [format "pdn: straps in %.2f to %.2f um (rows %.2f um, reach %.2f um): %s" \
    $span_lx $span_ux [expr {$row_ux - $row_lx}] [expr {3 * $step}] [join $placed ", "]]
}
puts "pdn: $removed grid shapes replaced in the channels and strips"

# second straps at the column's edges
# the lane keep-outs cut the column's rows short of the grid's straps, which
# left them up to 20 um from a stack of one net against 10 um inside the
# column. Where a net's rows within two strap pitches of a lane edge reach
# farther than strap_reach from its nearest stack, the net gets one more
# strap there, at the place that brings the farthest point of a row closest
# to a stack of its net, with the stacks of its strap copied along. The
# straps run over the band of the vector pins, where the pipeline's first
# and last stages stand.

# farthest and mean distance from a point of the rows to a stack
proc stack_reach {stacks lx ux} {
  set reach 0.0
  set total 0.0
  set count 0
  for {set x $lx} {$x <= $ux} {set x [expr {$x + 0.5}]} {
    set nearest [tcl::mathfunc::min {*}[lmap stack $stacks {expr {abs($stack - $x)}}]]
    set reach [expr {max($reach, $nearest)}]
    set total [expr {$total + $nearest}]
    incr count
  }
  return [list $reach [expr {$total / $count}]]
}

set strap_space 2.0
set bounds [list [expr {$column_lx + $lane_gap}] [expr {$column_ux - $lane_gap}]]
foreach {span_lx span_ux} $bounds {
  # straps, rail stacks and the room they leave
  set straps [dict create VDD {} VSS {}]
  set stacks [dict create VDD {} VSS {}]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set x1 [microns [$box xMin]]
        set x2 [microns [$box xMax]]
        if {$x2 < $span_lx - $strap_space || $x1 > $span_ux + $strap_space} {
          continue
        }
        if {[microns [$box yMax]] < $strap_y1 || [microns [$box yMin]] > $strap_y2} {
          continue
        }
        set x [expr {($x1 + $x2) / 2}]
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            dict lappend straps $net_name [list $x1 $x2]
            lappend taken [list [format %.2f [expr {$x1 - $strap_space}]] [format %.2f [expr {$x2 + $strap_space}]]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1" && $x >= $span_lx && $x <= $span_ux} {
          dict lappend stacks $net_name [format %.2f $x]
          lappend taken [list [format %.2f $x1] [format %.2f $x2]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    dict set stacks $net_name [lsort -unique -real [dict get $stacks $net_name]]
  }
  set taken [lsort -unique $taken]

  # the net farthest from its stacks first, one strap each at each lane
  # edge, within two strap pitches of it
  if {$span_ux - $span_lx < 2 * $narrow_span} {
    set zones [list [list $span_lx $span_ux]]
  } else {
    set zones [list [list $span_lx [expr {$span_lx + $narrow_span}]] [list [expr {$span_ux - $narrow_span}] $span_ux]]
  }
  foreach zone $zones {
    lassign $zone zone_lx zone_ux
    set order [lsort -real -decreasing -index 1 [lmap net_name {VDD VSS} \
      {list $net_name [lindex [stack_reach [dict get $stacks $net_name] $zone_lx $zone_ux] 0]}]]
    foreach item $order {
      set net_name [lindex $item 0]
      lassign [stack_reach [dict get $stacks $net_name] $zone_lx $zone_ux] reach mean
      if {$reach <= $strap_reach} {
        continue
      }
      set best_x ""
      set best_reach [expr {$reach - 1.0}]
      set best_mean $mean
      for {set x [expr {max($zone_lx, $span_lx + $strap_width_tm1 / 2)}]} {$x <= min($zone_ux, $span_ux - $strap_width_tm1 / 2)} {set x [expr {$x + 0.05}]} {
        set free 1
        foreach box $taken {
          if {$x + $strap_width_tm1 / 2 > [lindex $box 0] && $x - $strap_width_tm1 / 2 < [lindex $box 1]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        lassign [stack_reach [concat [dict get $stacks $net_name] $x] $zone_lx $zone_ux] trial trial_mean
        if {$trial < $best_reach - 0.01 || ($trial < $best_reach + 0.01 && $trial_mean < $best_mean)} {
          set best_reach $trial
          set best_mean $trial_mean
          set best_x [snap $x 0.01]
        }
      }
      if {$best_x eq ""} {
        puts [format "pdn: no room for a second %s strap in %.2f to %.2f um, reach %.2f um" $net_name $span_lx $span_ux $reach]
        continue
      }

      # the strap of the net whose stack stands nearest
      set template ""
      set nearest ""
      foreach strap [dict get $straps $net_name] {
        lassign $strap x1 x2
        foreach stack [dict get $stacks $net_name] {
          if {$stack >= $x1 && $stack <= $x2 && ($nearest eq "" || abs($stack - $best_x) < abs($nearest - $best_x))} {
            set nearest $stack
            set template [expr {($x1 + $x2) / 2}]
          }
        }
      }
      if {$template eq ""} {
        error "no $net_name strap with rail stacks in $span_lx to $span_ux um"
      }
      set copied [local_strap [$block findNet $net_name] $template $best_x $strap_y1 $strap_y2 $strap_width_tm1]
      dict lappend stacks $net_name $best_x
      lappend taken [list [expr {$best_x - $strap_width_tm1 / 2 - $strap_space}] [expr {$best_x + $strap_width_tm1 / 2 + $strap_space}]]
      puts [format "pdn: second %s strap at x = %.2f um from %.2f to %.2f um, %d vias copied from %.2f um, reach %.2f to %.2f um" \
        $net_name $best_x $strap_y1 $strap_y2 $copied $template $reach $best_reach]
    }
  }
}

# supply taps
# each rail is fed at five TopMetal2 points: on the outermost full-width
# strap of its net at the north edge at 1/6, 1/2 and 5/6 of the width, and
# at the south edge at 1/4 and 3/4. The narrow pieces in the port band under
# the lanes reach too little of the grid to carry a tap. The sign-off
# configuration reads the taps from this file.
set strap_width 20.0
set taps [open $build_dir/power_taps.toml w]
puts $taps "\[power\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[microns [expr {[$box yMax] - [$box yMin]}]] < $strap_width - 0.01} {
        continue
      }
      lappend straps [list [microns [$box xMin]] [microns [$box xMax]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set points {}
  foreach share {0.166667 0.5 0.833333 0.25 0.75} edge {north north north south south} {
    set x [expr {$share * $die_width}]
    set best ""
    foreach strap $straps {
      lassign $strap x1 x2 y
      if {$x < $x1 || $x > $x2} {
        continue
      }
      if {$best eq "" || ($edge eq "north" && $y > $best) || ($edge eq "south" && $y < $best)} {
        set best $y
      }
    }
    if {$best eq ""} {
      error "no full-width TopMetal2 strap of $net_name at x = $x"
    }
    lappend points [format {["TopMetal2", %.2f, %.2f]} $x $best]
  }
  puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps
