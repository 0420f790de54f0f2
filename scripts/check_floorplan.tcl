# holds a placed or routed level to the floorplan and scan targets.
# LEVEL=tch_lane DEF=build/tch_lane/eco.def openroad -exit scripts/check_floorplan.tcl
# it reads only LEF and DEF, so any OpenROAD-based tool can run it. The exit
# status is 1 on any failed item and on anything that cannot be checked.

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set def_file $::env(DEF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# targets
set utilization_target 62.0
set utilization_tolerance 1.0
set macro_halo 40.0
set channel_max 30.0
set die_area_max 7.0
set aspect_range {2.4 2.7}
set track_share_max 0.70
set scan_balance 0.10
switch $level {
  tch_lane {
    set scan_ports {0 1 2 3}
    set top_signal_layer Metal4
    set supply_pin_layer TopMetal1
  }
  tch_top {
    set scan_ports {16 17 18 19}
    set top_signal_layer Metal5
    set supply_pin_layer TopMetal2
    set vector_pin_layer Metal5
  }
  default {
    puts "check_floorplan: unknown level $level"
    exit 1
  }
}
set signal_pin_layers {Metal2 Metal3}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[info exists ::env(SETTINGS)]} {
  set settings_file [file normalize $::env(SETTINGS)]
} else {
  set settings_file $root/flow/settings.tcl
}

# design
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {512x64 512x32 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${master}_c2_bm_bist.lef
}
if {$level eq "tch_top"} {
  read_lef $root/build/tch_lane/tch_lane.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box {object} {
  set b [$object getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# open items: a miss that tb/pending lists as LEVEL.floorplan.ITEM is
# reported as open and does not fail the check, and a row under which
# nothing fails is a failure of its own
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/tb/pending"}]
if {[file exists $pending_file]} {
  set input [open $pending_file]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string match "$level.floorplan.*" $key]} {
      dict set pending [string range $key [string length "$level.floorplan."] end] \
        [string trim [string range $line [string length $key] end]]
    }
  }
  close $input
}
set failures 0
set open_items {}
proc result {item ok text} {
  global failures pending open_items
  if {$ok} {
    puts "PASS $item: $text"
  } elseif {[dict exists $pending $item]} {
    puts "OPEN $item: $text (pending: [dict get $pending $item])"
    lappend open_items $item
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# flow settings
# they are read inside a procedure, so that none of their names shadows the
# targets above
proc read_settings {file} {
  source $file
  set values {}
  foreach name [info locals] {
    if {[array exists $name]} {
      continue
    }
    dict set values $name [set $name]
  }
  return $values
}

if {[catch {read_settings $settings_file} settings]} {
  result settings 0 "cannot read $settings_file: $settings"
} else {
  set value [dict get $settings utilization]
  result settings_utilization [expr {abs($value * 100.0 - $utilization_target) < 0.01}] \
    "[expr {$value * 100.0}]%, target $utilization_target%"
  set value [dict get $settings macro_halo]
  result settings_halo [expr {$value >= $macro_halo}] "$value um, at least $macro_halo"
  set chains [dict get $settings scan_chains]
  result settings_chains [expr {$chains == [llength $scan_ports]}] "$chains chains, [llength $scan_ports] planned"
  set value [dict get $settings signal_layers]
  result settings_layers [expr {$value eq "Metal2-$top_signal_layer"}] "signal layers $value, Metal2-$top_signal_layer"
  if {$level eq "tch_top"} {
    set value [dict get $settings lane_channel]
    result settings_channel [expr {$value <= $channel_max}] "$value um, at most $channel_max"
    set value [expr {[dict get $settings die_area_max] / 1e6}]
    result settings_die_area [expr {$value <= $die_area_max}] "$value mm2, at most $die_area_max"
  }
}

# instances by kind
set srams {}
set lanes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "tch_lane"} {
    lappend lanes $inst
  } elseif {![is_filler $master]} {
    lappend cells $inst
  }
}

# utilization
# standard cells, fill and decap aside, over the free rows of the level's
# own area: the rows, which stop at the lanes and SRAMs, less the hard
# placement blockages over them (the SRAMs' keep-outs). The same measure as
# scripts/utilization.py.
set core [$block getCoreArea]
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
  set b [box $row]
  lappend row_boxes $b
  set row_area [expr {$row_area + ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  lassign [box $blockage] b1 b2 b3 b4
  foreach r $row_boxes {
    lassign $r r1 r2 r3 r4
    set w [expr {min($b3, $r3) - max($b1, $r1)}]
    set h [expr {min($b4, $r4) - max($b2, $r2)}]
    if {$w > 0 && $h > 0} {
      set blocked [expr {$blocked + $w * $h}]
    }
  }
}
set used 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {$row_area - $blocked}]
set utilization [expr {100.0 * $used / $free_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 of free rows, target %.0f%% +- %.0f" $utilization $free_area $utilization_target $utilization_tolerance]

# macro orientation and pin edges
# the lanes west of the command column are placed as drawn and those east of
# it mirrored, so that their pin edges face the column. In a lane the banks
# stand turned with their pins facing each other, and the fail log turned
# against the west edge with its pins east.
proc sram_pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    R90 - MXR90 { return east }
    R270 - MYR90 { return west }
  }
  return unknown
}
set core_mid [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
foreach inst $srams {
  lassign [box $inst] x1 y1 x2 y2
  if {$level eq "tch_lane" && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set expected [expr {($x1 + $x2) / 2 < $core_mid ? "R90" : "R270"}]
  } elseif {$level eq "tch_lane"} {
    set expected R90
  } else {
    set expected R0
  }
  result orientation/[$inst getName] [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], $expected planned"
}
if {$level eq "tch_top"} {
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1}}}} $lanes] \
    expected {R0 R0 MY MY} {
    result orientation/[$inst getName] [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], $expected planned"
  }
}

# keep-outs: no cell within the halo on an SRAM's pin edge
foreach sram $srams {
  lassign [box $sram] x1 y1 x2 y2
  switch [sram_pin_side $sram] {
    south { set zone [list $x1 [expr {$y1 - $macro_halo}] $x2 $y1] }
    north { set zone [list $x1 $y2 $x2 [expr {$y2 + $macro_halo}]] }
    east { set zone [list $x2 $y1 [expr {$x2 + $macro_halo}] $y2] }
    west { set zone [list [expr {$x1 - $macro_halo}] $y1 $x1 $y2] }
    default { set zone {} }
  }
  if {$zone eq ""} {
    result keepout/[$sram getName] 0 "orientation [$sram getOrient] has no known pin edge"
    continue
  }
  lassign $zone z1 z2 z3 z4
  set inside 0
  foreach inst $cells {
    lassign [box $inst] a1 b1 a2 b2
    if {$a2 > $z1 && $a1 < $z3 && $b2 > $z2 && $b1 < $z4} {
      incr inside
    }
  }
  result keepout/[$sram getName] [expr {$inside == 0}] "$inside cells within $macro_halo um of the [sram_pin_side $sram] pin edge"
}

# pin sides and layers
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set b [[lindex $pins 0] getBBox]
  if {[$b yMin] <= [$die yMin]} {
    return south
  } elseif {[$b yMax] >= [$die yMax]} {
    return north
  } elseif {[$b xMin] <= [$die xMin]} {
    return west
  } elseif {[$b xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  return [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_x {bterm} {
  set b [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$b xMin] + [$b xMax]) / 2}]]
}

proc expected_side {level name} {
  if {$level eq "tch_lane"} {
    return [expr {[string match pe_* $name] ? "south" : "east"}]
  }
  if {[string match pe_* $name] || $name in {rx_clk rx_rst_n}} {
    return south
  }
  if {[string match vec_in* $name] || [string match vec_credit* $name]} {
    return west
  }
  if {[string match vec_out* $name]} {
    return east
  }
  return north
}

set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[pin_layer $bterm] ne $supply_pin_layer} {
      lappend wrong_layer $name
    }
    continue
  }
  if {[pin_side $bterm] ne [expected_side $level $name]} {
    lappend wrong_side "$name ([pin_side $bterm])"
  }
  if {[string match vec_* $name] && [info exists vector_pin_layer]} {
    if {[pin_layer $bterm] ne $vector_pin_layer} {
      lappend wrong_layer "$name ([pin_layer $bterm])"
    }
  } elseif {[pin_layer $bterm] ni $signal_pin_layers} {
    lappend wrong_layer "$name ([pin_layer $bterm])"
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on the wrong layer [lrange $wrong_layer 0 4]"

# south pin order
proc bus_bits {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc in_order {groups} {
  set last -1e9
  foreach group $groups {
    foreach bterm $group {
      set x [pin_x $bterm]
      if {$x <= $last} {
        return 0
      }
      set last $x
    }
  }
  return 1
}

if {$level eq "tch_lane"} {
  set order {}
  foreach bus {pe_rx_data pe_rx_strb pe_tx_data pe_tx_strb pe_tx_oe} {
    lappend order [bus_bits $bus]
  }
  result pin_order [in_order $order] "pe_rx_data, pe_rx_strb, pe_tx_data, pe_tx_strb, pe_tx_oe west to east"
} else {
  set lane_master [[ord::get_db] findMaster tch_lane]
  set order {}
  foreach k {0 1 command 2 3} {
    if {$k eq "command"} {
      lappend order [concat [bus_bits pe_cmd_data] [bus_bits pe_cmd_ck] [bus_bits rx_clk] [bus_bits rx_rst_n]]
      continue
    }
    set group {}
    foreach bus {rx_data rx_strb tx_data tx_strb tx_oe} {
      lappend group {*}[bus_bits pe_[string range $bus 0 1]${k}_[string range $bus 3 end]]
    }
    lappend order $group
  }
  result pin_order [in_order [lrange $order 0 1]] "lane 0 west of lane 1"
  set sequence_ok 1
  foreach left [lrange $order 0 3] right [lrange $order 1 4] {
    set left_max [tcl::mathfunc::max {*}[lmap b $left {pin_x $b}]]
    set right_min [tcl::mathfunc::min {*}[lmap b $right {pin_x $b}]]
    if {$left_max >= $right_min} {
      set sequence_ok 0
    }
  }
  result pin_groups $sequence_ok "lane 0, lane 1, command group, lane 2, lane 3 west to east"

  # each lane's port right below the lane's own pin. Repair may put buffers
  # between the two, so the port is found through them.
  proc ports_behind {net} {
    set seen [dict create]
    set nets [list $net]
    set ports {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      lappend ports {*}[$net getBTerms]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    return $ports
  }
  set misplaced 0
  set compared 0
  foreach inst $lanes {
    lassign [box $inst] lx - ux
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match pe_* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach bterm [ports_behind [$iterm getNet]] {
        set b [[$iterm getMTerm] getBBox]
        set offset [um [expr {([$b xMin] + [$b xMax]) / 2}]]
        set lane_pin_x [expr {[$inst getOrient] eq "MY" ? $ux - $offset : $lx + $offset}]
        incr compared
        if {abs([pin_x $bterm] - $lane_pin_x) > 0.01} {
          incr misplaced
        }
      }
    }
  }
  result pins_below_lanes [expr {$compared > 0 && $misplaced == 0}] "$misplaced of $compared ports off their lane pin"

  # lanes and channels
  set boxes [lsort -real -index 0 [lmap inst $lanes {box $inst}]]
  result lanes [expr {[llength $boxes] == 4}] "[llength $boxes] lanes"
  if {[llength $boxes] == 4} {
    set bottoms [lsort -unique [lmap b $boxes {lindex $b 1}]]
    result lane_row [expr {[llength $bottoms] == 1}] "lane bottoms at $bottoms um"
    foreach {a b} {0 1 2 3} {
      set channel [expr {[lindex $boxes $b 0] - [lindex $boxes $a 2]}]
      result channel_$a$b [expr {$channel <= $channel_max}] [format "%.2f um" $channel]
    }
  }
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set area [expr {$width * $height / 1e6}]
  result die_area [expr {$area <= $die_area_max}] [format "%.2f x %.2f um, %.3f mm2" $width $height $area]
  set aspect [expr {$width / $height}]
  result die_aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.3f:1" $aspect]

  # tracks at every cut over a lane and across the die
  set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
  source $root/flow/procs.tcl
  set worst [dict create over_lane {0.0 0} across {0.0 0}]
  set over 0
  set cuts [track_cuts 50.0 0.48 0.42]
  foreach cut $cuts {
    lassign $cut kind at place nets tracks
    set share [expr {double($nets) / max($tracks, 1)}]
    if {$share > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $share $at]
    }
    if {$share > $track_share_max} {
      incr over
    }
  }
  result track_cuts [expr {[llength $cuts] > 0 && $over == 0}] \
    [format "worst over a lane %.1f%% at x = %.0f um, across the die %.1f%% at y = %.0f um, %d cuts over %.0f%%" \
    [expr {100 * [lindex [dict get $worst over_lane] 0]}] [lindex [dict get $worst over_lane] 1] \
    [expr {100 * [lindex [dict get $worst across] 0]}] [lindex [dict get $worst across] 1] \
    $over [expr {100 * $track_share_max}]]
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  return none
}

# repair puts buffers, inverter pairs and delay cells on scan and enable
# nets; the checks look through them.
proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next scan input on a net
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
        return $iterm
      }
      if {$pin eq "A" && [passes_through $inst]} {
        lappend nets [output_of $inst]
      }
    }
  }
  return ""
}

proc reaches {net target} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $target} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [passes_through $inst]} {
        lappend nets [output_of $inst]
      }
    }
  }
  return 0
}

set scan_flops [dict create]
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
foreach port $scan_ports {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result chain_$port 0 "no scan port"
    continue
  }
  set net [$scan_in getNet]
  set count 0
  set last ""
  set root ""
  set first_root ""
  set unguarded 0
  set latch_before 0
  set ended 0
  while {$net ne "NULL" && $count <= [dict size $scan_flops]} {
    if {[reaches $net [$scan_out getNet]]} {
      set ended 1
      break
    }
    set iterm [next_in_chain $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set this_root [clock_root $inst]
      if {$first_root eq ""} {
        set first_root $this_root
      }
      if {$root ne "" && $this_root ne $root && !$latch_before} {
        incr unguarded
      }
      set root $this_root
      set latch_before 0
      dict incr scan_flops [$inst getName]
      incr count
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    } else {
      set latch_before 1
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend lengths $count
  result chain_$port [expr {$ended && $count > 0}] "$count flops, ends on $last"
  result chain_${port}_end [expr {![string match *sync_stage1* $last]}] "last flop $last"
  result chain_${port}_lockups [expr {$unguarded == 0}] "$unguarded clock-tree changes without a lockup latch"
  # the scan ports are budgeted on clk_core in every mode but shift
  result chain_${port}_clock [expr {[string match *core* $first_root] && [string match *core* $root]}] \
    "begins on $first_root, ends on $root"
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result scan_balance [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance * $longest}] \
    "chains of $lengths flops"
}
set missing 0
set twice 0
dict for {name seen} $scan_flops {
  if {$seen == 0} {
    incr missing
  } elseif {$seen > 1} {
    incr twice
  }
}
result scan_coverage [expr {$missing == 0 && $twice == 0}] \
  "[dict size $scan_flops] scan flops, $missing on no chain, $twice on two"

# scan enable through a buffer tree to every scan flop
set enable_net [[$block findBTerm scan_en] getNet]
set reached [dict create]
set nets [list $enable_net]
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set fanout 0
  foreach iterm [$net getITerms] {
    # antenna diodes load the net but count for no fanout, as in the kit's
    # limit
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      lappend nets [output_of $inst]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$inst getName]]} {
      dict set reached [$inst getName] 1
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
result scan_enable [expr {[dict size $reached] == [dict size $scan_flops]}] \
  "[dict size $reached] of [dict size $scan_flops] scan enables reached from scan_en"
result scan_enable_tree [expr {$widest <= 8}] "largest fanout in the tree $widest"

# routing layers
set limit [lsearch $layer_order $top_signal_layer]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $limit} {
      incr high
      break
    }
  }
}
result routing_layers [expr {$high == 0}] "$high signal nets above $top_signal_layer"

dict for {item reason} $pending {
  if {$item ni $open_items} {
    puts "FAIL $level.floorplan.$item is pending, but nothing under it fails: remove the row"
    incr failures
  }
}
puts "check_floorplan: $level, $failures failed"
if {$failures > 0} {
  exit 1
}
