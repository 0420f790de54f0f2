# vector pipeline stages, found by their connections: stage 1 takes vec_in,
# stage 3 drives vec_out, stage 2 feeds stage 3
set block [ord::get_db_block]

proc buffered {net} {
  set nets [list $net]
  set loads {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set stage_one {}
set stage_three {}
foreach bterm [$block getBTerms] {
  if {[string match vec_in* [$bterm getName]]} {
    foreach iterm [buffered [$bterm getNet]] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stage_one [$iterm getInst]
      }
    }
  } elseif {[string match vec_out* [$bterm getName]]} {
    set driver [source_of [$bterm getNet]]
    if {$driver ne "" && [is_register [$driver getInst]]} {
      lappend stage_three [$driver getInst]
    }
  }
}
set stage_two {}
foreach inst $stage_three {
  set driver [source_of [[$inst findITerm D] getNet]]
  if {$driver ne "" && [is_register [$driver getInst]]} {
    lappend stage_two [$driver getInst]
  }
}

# the stages stand in the command column below the SRAM stack, level with
# the vector pins: the first at the column's west edge, the last at its east
# edge and the middle one between them, so that the bus crosses the lanes on
# Metal5 without a stop
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tch_lane"} {
    lappend lanes [macro_box $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set column_lx [expr {[lindex $lanes 1 2] + $row_height}]
set column_ux [expr {[lindex $lanes 2 0] - $row_height}]
set srams [lmap inst [sram_instances] {macro_box $inst}]
set stack_ly [expr {[tcl::mathfunc::min {*}[lmap box $srams {lindex $box 1}]] - $macro_halo - $macro_band}]
set middle_y [expr {$stack_ly - $row_height - $vec_pin_span / 2}]

foreach name {one two three} flops [list $stage_one $stage_two $stage_three] {
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set area [expr {$area / $vec_stage_density}]
  switch $name {
    one {
      set x1 $column_lx
      set x2 [expr {$column_lx + $vec_side_width}]
    }
    three {
      set x1 [expr {$column_ux - $vec_side_width}]
      set x2 $column_ux
    }
    two {
      set x1 [expr {($column_lx + $column_ux) / 2 - $vec_middle_width / 2}]
      set x2 [expr {$x1 + $vec_middle_width}]
    }
  }
  set x1 [snap $x1 $site_width]
  set x2 [snap $x2 $site_width]
  set height [expr {ceil($area / ($x2 - $x1) / $row_height) * $row_height}]
  set y2 [expr {$middle_y + $height / 2}]
  set y1 [expr {$y2 - $height}]
  set region [odb::dbRegion_create $block "vec_stage_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region "vec_stage_$name"]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "vector stage %s: %d flops in %.1f..%.1f x %.1f..%.1f um" $name [llength $flops] $x1 $x2 $y1 $y2]
}
