# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails are fed straight from the TopMetal1 straps, which are also the lane's
# supply pins. The straps carry the current from the die's north and south
# taps down the height of the lane, so they are wide, while the via stacks
# to the rails keep the width of a narrow strap and leave the Metal2 to
# Metal4 tracks beside them open. Metal5 straps in this grid run parallel to the rails and left
# their via stacks no room, so the grid could not be built; Metal5 is used
# over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $lane_strap_width -spacing [expr {20.0 - $lane_strap_width}] -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $lane_strap_cuts

# SRAM grids
# the SRAM supply pins run on Metal4 along the macros' short side. On the
# unturned fail log dense Metal5 straps cross every pin and carry the
# current up; on the turned banks the pins run along the rows, so the
# TopMetal1 straps cross them and reach down to them directly.
set turned {}
set unturned {}
foreach inst [sram_instances] {
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [[$inst getMaster] getName]
  } else {
    lappend unturned [[$inst getMaster] getName]
  }
}
set turned [lsort -unique $turned]
set unturned [lsort -unique $unturned]
if {[llength [lmap name $turned {expr {$name in $unturned ? $name : [continue]}}]]} {
  error "an SRAM master is placed both turned and unturned"
}
if {[llength $unturned]} {
  define_pdn_grid -name sram -macro -cells $unturned -halo 2.0 -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
if {[llength $turned]} {
  define_pdn_grid -name banks -macro -cells $turned -halo 2.0 -grid_over_boundary
  add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
}

pdngen

# stacks on the fail log
# The turned fail log's supply pins run along the rows, and a stack from each
# of them to TopMetal1 put Metal5 pads over half of its height, which is where
# the top's vector bus crosses the lanes on Metal5. Only every third pin of
# each net keeps its stack. The SRAM joins its own pins inside.
set block [ord::get_db_block]
foreach inst [sram_instances] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist" || [$inst getOrient] ni {R90 R270}} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set stacks [dict create]
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict lappend stacks $y $sbox
        }
      }
    }
    set index 0
    set removed 0
    foreach y [lsort -integer [dict keys $stacks]] {
      if {$index % $fail_log_stack_step != 0} {
        foreach sbox [dict get $stacks $y] {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
      incr index
    }
    puts "fail log $name: stacks kept on [expr {($index + $fail_log_stack_step - 1) / $fail_log_stack_step}] of $index pins, $removed vias removed"
  }
}
