# chains are stitched in placement order: the flops of each clock tree are
# walked in serpentine bands. Where a chain passes from one tree to another
# it goes through a lockup latch, open while the launching clock is low, so
# the shift data are held for half a cycle against the skew between the
# trees.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# chains
# every chain begins and ends on the home tree, whose clock times the scan
# ports in functional mode, and takes its share of each other tree in the
# middle: the home walk is cut into two pieces a chain and each other walk
# into one, so the chains stay within a flop or two of each other
set walks [dict create]
foreach item $walk {
  dict lappend walks [lindex $item 0] $item
}
set home $scan_home_tree
if {![dict exists $walks $home]} {
  set home ""
  dict for {tree members} $walks {
    if {$home eq "" || [llength $members] > [llength [dict get $walks $home]]} {
      set home $tree
    }
  }
}
proc cut_walk {members count} {
  set total [llength $members]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    lappend pieces [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $pieces
}
set others [lsearch -all -inline -not -exact [lsort [dict keys $walks]] $home]
if {[llength $others] == 0} {
  set home_pieces [cut_walk [dict get $walks $home] $scan_chains]
} else {
  set home_pieces [cut_walk [dict get $walks $home] [expr {2 * $scan_chains}]]
}
set other_pieces [dict create]
foreach tree $others {
  dict set other_pieces $tree [cut_walk [dict get $walks $tree] $scan_chains]
}
puts "scan: chains begin and end on tree $home"

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[llength $others] == 0} {
    set members [lindex $home_pieces $chain]
  } else {
    set members [lindex $home_pieces [expr {2 * $chain}]]
    foreach tree $others {
      lappend members {*}[lindex [dict get $other_pieces $tree] $chain]
    }
    lappend members {*}[lindex $home_pieces [expr {2 * $chain + 1}]]
  }

  # a synchronizer's first stage is followed by a flop of its own tree: a
  # chain that ends on it, or a lockup latch after it, fails the crossing
  # check. Where a tree's run of the chain ends on first stages, the last
  # other flop of that run moves to its end.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    lassign [lindex $members $index] tree inst
    if {![string match *sync_stage1* [$inst getName]]} {
      continue
    }
    if {$index < $last && [lindex $members [expr {$index + 1}] 0] eq $tree} {
      continue
    }
    set other $index
    while {$other > 0 && [string match *sync_stage1* [[lindex $members $other 1] getName]]} {
      incr other -1
    }
    if {[lindex $members $other 0] ne $tree || [string match *sync_stage1* [[lindex $members $other 1] getName]]} {
      error "scan: no place in chain $chain for [$inst getName] away from the end of its tree's run"
    }
    set moved [lindex $members $other]
    set members [linsert [lreplace $members $other $other] $index $moved]
  }
  lappend chains $members
}

# stitch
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
      set location [$previous_inst getLocation]
      set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "scan_lockup_tie_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_latch_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}$location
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

  # the old driver of the scan output, a tie cell, goes. Synthesis may share
  # that tie with constant register inputs, and the net may carry the port's
  # name, which the netlist would then join to the port again: it is renamed.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set destroyed 0
    foreach iterm [$old_net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[$cell getMaster] getName]]} {
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $old_net
          set destroyed 1
          break
        }
      }
    }
    if {!$destroyed && [$old_net getName] eq [$scan_out getName]} {
      $old_net rename "scan_out_tie_$port"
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
  puts "scan: chain $port has [llength $members] flops, [[lindex $members 0 1] getName] to [[lindex $members end 1] getName]"
}
puts "scan: $lockups lockup latches"
