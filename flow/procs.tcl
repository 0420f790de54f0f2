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
