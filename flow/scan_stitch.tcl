# chains are stitched in placement order: the flops of each clock tree are
# walked in serpentine bands. Where the trees can share the chains out
# within the balance limit, each chain stays on one tree. Otherwise the
# trees are joined end to end and the walk is cut into equal chains, and
# where a chain passes from one tree to the other it goes through a lockup
# latch, open while the launching clock is low, so the shift data are held
# for half a cycle against the skew between the trees.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock trees are named by their root: a port, or the first cell on the way
# back that is no buffer, inverter or clock gate
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# flops by tree, in serpentine order
set trees [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
    dict lappend trees [clock_root $inst] $inst
  }
}
set walk {}
foreach tree [lsort [dict keys $trees]] {
  set keyed {}
  foreach inst [dict get $trees $tree] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [list $tree [lindex $item 2]]
  }
  puts "scan: tree $tree has [llength [dict get $trees $tree]] flops"
}

# chains for each tree, where that keeps the balance
set walks [dict create]
foreach item $walk {
  dict lappend walks [lindex $item 0] $item
}
proc shares {trees chains} {
  if {[llength $trees] == 1} {
    return [list [list $chains]]
  }
  set found {}
  for {set n 1} {$n <= $chains - [llength $trees] + 1} {incr n} {
    foreach rest [shares [lrange $trees 1 end] [expr {$chains - $n}]] {
      lappend found [concat $n $rest]
    }
  }
  return $found
}
set best ""
set best_spread 1.0
if {[dict size $walks] <= $scan_chains} {
  foreach share [shares [dict keys $walks] $scan_chains] {
    set lengths {}
    foreach tree [dict keys $walks] n $share {
      set count [llength [dict get $walks $tree]]
      lappend lengths [expr {int(ceil($count / double($n)))}] [expr {$count / $n}]
    }
    set spread [expr {1.0 - double([tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
    if {$spread < $best_spread} {
      set best $share
      set best_spread $spread
    }
  }
}
set pieces {}
if {$best ne "" && $best_spread <= $scan_spread} {
  foreach tree [dict keys $walks] n $best {
    lappend pieces [list [dict get $walks $tree] $n]
  }
  puts [format "scan: one tree a chain, lengths within %.1f%%" [expr {100 * $best_spread}]]
} else {
  lappend pieces [list $walk $scan_chains]
  puts "scan: chains cross trees through lockup latches"
}

set chains {}
foreach piece $pieces {
  lassign $piece members_all count
  set total [llength $members_all]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set members [lrange $members_all $start [expr {$end - 1}]]
    set start $end

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    set keep $last
    while {$keep > 0 && [string match *sync_stage1* [[lindex $members $keep 1] getName]]} {
      incr keep -1
    }
    if {$keep != $last} {
      set moved [lindex $members $keep]
      set members [lreplace $members $keep $keep]
      lappend members $moved
    }
    lappend chains $members
  }
}

# stitch
set tie_net ""
set lockups 0
foreach members $chains port [lrange $scan_ports 0 [expr {$scan_chains - 1}]] {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous_net [$scan_in getNet]
  set previous_tree ""
  set previous_inst ""
  foreach member $members {
    lassign $member tree inst
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      if {$tie_net eq ""} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_tie]
        [$tie findITerm L_HI] connect $tie_net
        $tie setLocation {*}[$previous_inst getLocation]
        $tie setPlacementStatus PLACED
      }
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [output_net $inst]
    set previous_tree $tree
    set previous_inst $inst
  }

  # the old driver of the scan output, a tie cell, goes
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old_net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[$cell getMaster] getName]]} {
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $old_net
          break
        }
      }
    }
  }
  if {[llength [$previous_net getBTerms]] > 0} {
    # a flop that already drives a port gets its own buffer to the scan output
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
    set port_net [odb::dbNet_create $block "scan_out_$port"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    set previous_net $port_net
  }
  $scan_out connect $previous_net
  puts "scan: chain $port has [llength $members] flops, ends on [[lindex $members end 1] getName]"
}
puts "scan: $lockups lockup latches"
