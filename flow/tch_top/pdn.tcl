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
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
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
  set shift [expr {round(($strap_x - $last_vdd) * $dbu)}]
  set copied 0
  foreach swire [$vdd_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs($x - $last_vdd) > 0.01 || $y < $strap_y1 || $y > $strap_y2} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set origin [$box getViaXY]
      odb::dbSBox_create $swire $via [expr {[lindex $origin 0] + $shift}] [lindex $origin 1] STRIPE
      incr copied
    }
  }
  set swire [lindex [$vdd_net getSWires] 0]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  odb::dbSBox_create $swire $layer [expr {round(($strap_x - $strap_width_tm1 / 2) * $dbu)}] \
    [expr {round($strap_y1 * $dbu)}] [expr {round(($strap_x + $strap_width_tm1 / 2) * $dbu)}] \
    [expr {round($strap_y2 * $dbu)}] STRIPE
  puts [format "pdn: local VDD strap at x = %.2f um from %.2f to %.2f um, %d vias copied from the strap at %.2f um" \
    $strap_x $strap_y1 $strap_y2 $copied $last_vdd]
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
