# vector pipeline stages, found by their connections: stage 1 takes vec_in,
# stage 3 drives vec_out, stage 2 feeds stage 3. Each stage is fenced at a
# quarter, a half and three quarters of the die width, in the corridor. The
# middle one lies along the north edge over the column, clear of the
# column's own wiring below it.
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

set die_width [microns [[$block getDieArea] xMax]]
set core_uy [microns [[$block getCoreArea] yMax]]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tch_lane"} {
    lappend lanes [macro_box $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set lane_top [lindex $lanes 0 3]

foreach name {one two three} flops [list $stage_one $stage_two $stage_three] share {0.25 0.5 0.75} {
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set area [expr {$area / $vec_stage_density}]
  if {$name eq "two"} {
    set width $vec_middle_width
    set y2 [expr {$core_uy - $row_height}]
    set y1 [expr {$y2 - ceil($area / $width / $row_height) * $row_height}]
  } else {
    set y1 [expr {$lane_top + $row_height}]
    set y2 [expr {$core_uy - $row_height}]
    set width [expr {ceil($area / ($y2 - $y1) / $site_width) * $site_width}]
  }
  set x1 [snap [expr {$share * $die_width - $width / 2}] $site_width]
  set x2 [expr {$x1 + $width}]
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

