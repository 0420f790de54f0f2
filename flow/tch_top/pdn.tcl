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
# from above. TopMetal1 straps in the top's own area feed its rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 17.8 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 6.0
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

# supply taps
# each rail is fed at five TopMetal2 points: on the outermost strap of its
# net at the north edge at 1/6, 1/2 and 5/6 of the width, and at the south
# edge at 1/4 and 3/4. The sign-off configuration reads them from this file.
set taps [open $build_dir/power_taps.toml w]
puts $taps "\[power\]"
foreach net_name {VDD VSS} {
  set lowest ""
  set highest ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$lowest eq "" || $y < $lowest} {
        set lowest $y
      }
      if {$highest eq "" || $y > $highest} {
        set highest $y
      }
    }
  }
  set points {}
  foreach share {0.166667 0.5 0.833333} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$share * $die_width}] $highest]
  }
  foreach share {0.25 0.75} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$share * $die_width}] $lowest]
  }
  puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps
