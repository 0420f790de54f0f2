# units and grid
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# instances by kind
proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc is_register {inst} {
  global scan_twin
  set name [[$inst getMaster] getName]
  return [expr {[dict exists $scan_twin $name] || $name in [dict values $scan_twin]}]
}

# edge of an SRAM that carries its pins, which are on the south edge of the
# unturned macro
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    R90 - MXR90 { return east }
    R270 - MYR90 { return west }
  }
  error "SRAM [$inst getName] has an orientation [$inst getOrient] that the flow does not handle"
}

# SRAM keep-outs: the halo on the pin edge, a gap on the other sides
proc add_macro_keepouts {} {
  global macro_halo macro_gap
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_lx [expr {[$die xMin] / double($dbu)}]
  set die_ly [expr {[$die yMin] / double($dbu)}]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set die_uy [expr {[$die yMax] / double($dbu)}]
  foreach inst [sram_instances] {
    lassign [macro_box $inst] lx ly ux uy
    set halo [dict create south $macro_gap north $macro_gap west $macro_gap east $macro_gap]
    dict set halo [pin_side $inst] $macro_halo
    set x1 [expr {max($die_lx, $lx - [dict get $halo west])}]
    set x2 [expr {min($die_ux, $ux + [dict get $halo east])}]
    set y1 [expr {max($die_ly, $ly - [dict get $halo south])}]
    set y2 [expr {min($die_uy, $uy + [dict get $halo north])}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# the read data leave a macro about 6.8 ns after the clock at the slow
# corner, so the flops that take them, and those that drive its inputs, are
# fenced in a band right beyond the halo on its pin edge. Beside a turned
# macro the rows are short, and the band is twice as wide. A flop tied to two macros stays
# free.
proc add_macro_bands {} {
  global macro_halo macro_band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set owner [dict create]
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![is_register $cell]} {
          continue
        }
        set pin [[$other getMTerm] getName]
        if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && [$other isOutputSignal])} {
          dict lappend owner [$cell getName] [$inst getName]
        }
      }
    }
  }
  foreach inst [sram_instances] {
    lassign [macro_box $inst] lx ly ux uy
    set name [$inst getName]
    set region [odb::dbRegion_create $block "band_$name"]
    $region setRegionType EXCLUSIVE
    set x1 $lx
    set x2 $ux
    switch [pin_side $inst] {
      north {
        set y1 [expr {$uy + $macro_halo}]
        set y2 [expr {$y1 + $macro_band}]
      }
      south {
        set y2 [expr {$ly - $macro_halo}]
        set y1 [expr {$y2 - $macro_band}]
      }
      east {
        set x1 [expr {$ux + $macro_halo}]
        set x2 [expr {$x1 + 2 * $macro_band}]
        set y1 $ly
        set y2 $uy
      }
      west {
        set x2 [expr {$lx - $macro_halo}]
        set x1 [expr {$x2 - 2 * $macro_band}]
        set y1 $ly
        set y2 $uy
      }
    }
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region "band_$name"]
    set members 0
    dict for {flop macros} $owner {
      if {[llength [lsort -unique $macros]] == 1 && [lindex $macros 0] eq $name} {
        $group addInst [$block findInst $flop]
        incr members
      }
    }
    puts [format "band by %s: %d flops in %.1f..%.1f x %.1f..%.1f um" $name $members $x1 $x2 $y1 $y2]
  }
}

# track cuts of the top
# the lanes close Metal1 to Metal4 to the top, and their own Metal5 pads
# close some tracks. A net between two places on either side of a vertical
# cut over a lane crosses it on Metal5 over the lane or in the port band
# under it. A net with pins above and below a horizontal cut crosses it on
# Metal2 or Metal4 outside the lanes and the SRAMs. Returns the cuts of both
# kinds, each with its place, the nets that cross it and its free tracks.
proc pin_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $spans
}

proc lane_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tch_lane"} {
      lappend boxes [list {*}[macro_box $inst] $inst]
    }
  }
  return [lsort -real -index 0 $boxes]
}

proc track_cuts {step pitch_x pitch_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [microns [$core xMin]]
  set core_ly [microns [$core yMin]]
  set core_ux [microns [$core xMax]]
  set core_uy [microns [$core yMax]]
  set spans [pin_spans]
  set lanes [lane_boxes]

  # Metal5 tracks that run clear across a lane, the same for every lane
  set master [[lindex $lanes 0 4] getMaster]
  set closed {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
      lappend closed [list [expr {[microns [$obstruction yMin]] - $pitch_y / 2}] \
        [expr {[microns [$obstruction yMax]] + $pitch_y / 2}]]
    }
  }
  set closed [lsort -real -index 0 $closed]
  set height [microns [$master getHeight]]
  set lane_tracks 0
  for {set y [expr {$pitch_y / 2}]} {$y < $height} {set y [expr {$y + $pitch_y}]} {
    set free 1
    foreach interval $closed {
      if {[lindex $interval 0] > $y} {
        break
      }
      if {$y < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    incr lane_tracks $free
  }
  set lane_ly [lindex $lanes 0 1]
  set lane_uy [lindex $lanes 0 3]
  set band_tracks [expr {int(2 * (($lane_ly - $core_ly) + ($core_uy - $lane_uy)) / $pitch_y)}]

  # vertical cuts over the lanes
  set cuts {}
  foreach lane $lanes index {0 1 2 3} {
    lassign $lane lx ly ux uy
    for {set x [expr {$lx + $step / 2}]} {$x < $ux} {set x [expr {$x + $step}]} {
      set nets 0
      foreach span $spans {
        if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
          incr nets
        }
      }
      lappend cuts [list over_lane $x "lane $index" $nets [expr {$lane_tracks + $band_tracks}]]
    }
  }

  # horizontal cuts across the die, open outside the lanes and the SRAMs
  set closed_x {}
  foreach lane $lanes {
    lappend closed_x [lrange $lane 0 3]
  }
  foreach inst [sram_instances] {
    lappend closed_x [macro_box $inst]
  }
  for {set y [expr {$lane_ly + $step / 2}]} {$y < $lane_uy} {set y [expr {$y + $step}]} {
    set nets 0
    foreach span $spans {
      if {[lindex $span 2] < $y && $y < [lindex $span 3]} {
        incr nets
      }
    }
    set stretches {}
    foreach box $closed_x {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $y && $y <= $y2} {
        lappend stretches [list $x1 $x2]
      }
    }
    set covered 0.0
    set reach $core_lx
    foreach stretch [lsort -real -index 0 $stretches] {
      lassign $stretch x1 x2
      if {$x2 > $reach} {
        set covered [expr {$covered + $x2 - max($x1, $reach)}]
        set reach $x2
      }
    }
    lappend cuts [list across $y column $nets [expr {int(2 * ($core_ux - $core_lx - $covered) / $pitch_x)}]]
  }
  return $cuts
}

# driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffer tree on a net
# the loads are split by location into groups of at most the fanout, each
# behind a buffer at its centre, level by level up to the root. The tree's
# buffers and nets are kept from repair, which would otherwise string them
# into chains again; the root net stays free for it.
proc split_by_location {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set low_groups [expr {$groups / 2}]
  set count [expr {round([llength $items] * double($low_groups) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$count - 1}]] $low_groups] \
    [split_by_location [lrange $sorted $count end] [expr {$groups - $low_groups}]]]
}

proc buffer_tree {root fanout masters prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_name [$root getName]

  # buffers that synthesis or an earlier repair put on the net go first, so
  # that the tree sees every load
  set sinks {}
  set flattened {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend flattened $inst $output
          lappend nets $output
          continue
        }
      }
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach {inst net} $flattened {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if {[llength $flattened] > 0} {
    puts "buffer tree: [expr {[llength $flattened] / 2}] buffers taken off $root_name"
  }

  set loads [llength $sinks]
  set kept {}
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
    while {1} {
      set parts [split_by_location $sinks $groups]
      if {[tcl::mathfunc::max {*}[lmap part $parts {llength $part}]] <= $fanout} {
        break
      }
      incr groups
    }
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach part $parts {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        lassign $sink iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
      incr index
    }
    puts "buffer tree: $root_name level $level, [llength $parts] [$master getName] for [llength $sinks] loads"
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $root
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "buffer tree: $root_name, $loads loads, $buffers buffers in $level levels"
}
