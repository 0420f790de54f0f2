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

# SRAM keep-outs: the halo below the pin edge, a gap on the other sides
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
    set x1 [expr {max($die_lx, $lx - $macro_gap)}]
    set x2 [expr {min($die_ux, $ux + $macro_gap)}]
    set y1 [expr {max($die_ly, $ly - $macro_halo)}]
    set y2 [expr {min($die_uy, $uy + $macro_gap)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# the read data leave a macro about 6.8 ns after the clock at the slow
# corner, so the flops that take them, and those that drive its inputs, are
# fenced in a band right below the halo. A flop tied to two macros stays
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
    set y2 [expr {$ly - $macro_halo}]
    set y1 [expr {$y2 - $macro_band}]
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region "band_$name"]
    set members 0
    dict for {flop macros} $owner {
      if {[llength [lsort -unique $macros]] == 1 && [lindex $macros 0] eq $name} {
        $group addInst [$block findInst $flop]
        incr members
      }
    }
    puts "band under $name: $members flops in [format %.1f $y1]..[format %.1f $y2] um"
  }
}

# horizontal tracks at vertical cuts of the top's corridor
# the lanes are closed to the top's wiring on every signal layer, so a net
# whose pins lie on both sides of a cut over a lane crosses it in the
# corridor above the lanes. Returns the corridor's bounds and, for each cut,
# its x, the nets that cross it and the free tracks on each horizontal layer.
proc corridor_cuts {step layers pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tch_lane"} {
      lappend lane_boxes [macro_box $inst]
    }
  }
  set low [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
  set high [microns [$core yMax]]

  # pin span of every signal net
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]]]
    }
  }

  # macro obstructions and supply straps on the horizontal layers
  set blocked [dict create]
  foreach layer $layers {
    dict set blocked $layer {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tch_lane"} {
      continue
    }
    lassign [macro_box $inst] lx ly ux uy
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} {
        continue
      }
      set x1 [microns [$obstruction xMin]]
      set y1 [microns [$obstruction yMin]]
      set x2 [microns [$obstruction xMax]]
      set y2 [microns [$obstruction yMax]]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient in {R0 MX MY R180}} {
        set box [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]]
      } else {
        set box [list $lx $ly $ux $uy]
      }
      dict lappend blocked [$layer getName] $box
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        dict lappend blocked [[$box getTechLayer] getName] [list [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }

  set cuts {}
  set x [expr {ceil([microns [$core xMin]] / $step) * $step}]
  while {$x < [microns [$core xMax]]} {
    set nets 0
    foreach span $spans {
      if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
        incr nets
      }
    }
    set tracks {}
    foreach layer $layers {
      set stretches {}
      foreach box [dict get $blocked $layer] {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y2 > $low && $y1 < $high} {
          lappend stretches [list [expr {max($y1, $low)}] [expr {min($y2, $high)}]]
        }
      }
      set covered 0.0
      set reach $low
      foreach stretch [lsort -real -index 0 $stretches] {
        lassign $stretch y1 y2
        if {$y2 > $reach} {
          set covered [expr {$covered + $y2 - max($y1, $reach)}]
          set reach $y2
        }
      }
      lappend tracks [expr {int(($high - $low - $covered) / $pitch)}]
    }
    set place "between lanes"
    foreach box [lsort -real -index 0 $lane_boxes] index {0 1 2 3} {
      if {[lindex $box 0] <= $x && $x <= [lindex $box 2]} {
        set place "lane $index"
      }
    }
    lappend cuts [list $x $place $nets {*}$tracks]
    set x [expr {$x + $step}]
  }
  return [list $low $high $cuts]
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
