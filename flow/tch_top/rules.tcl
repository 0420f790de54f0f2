# spacing rules of the top's clock nets
source $flow_dir/procs.tcl

# lane clock nets
# a net at a lane's clk_core or rx_clk pin, and every net that feeds it
# through buffers and inverters, up to the first cell of another kind (the
# clock muxes or a clock gate). The whole feed counts, so a lane clock keeps
# its guard whether its driver stands at the column or at the lane's pin.
proc lane_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "tch_lane"} {
      continue
    }
    foreach pin {clk_core rx_clk} {
      set net [[$lane findITerm $pin] getNet]
      while {$net ne "NULL" && [$net getName] ni $found} {
        lappend found [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|inv|clkbuf)} [[$inst getMaster] getName]]} {
          break
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  return $found
}

# half perimeter of a net's pins, um
proc net_span {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# every lane clock net on the trees' rule, whatever the tree builder ruled
proc rule_lane_clocks {} {
  set block [ord::get_db_block]
  set rules [$block getNonDefaultRules]
  if {[llength $rules] == 0} {
    error "lane clocks: the block has no non-default rule to give them"
  }
  set rule [lindex $rules 0]
  set count 0
  foreach name [lane_clock_nets] {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "lane clocks: $count nets take [$rule getName]"
}

# table of the ruled nets, which the check on the router's log reads
proc write_ruled_nets {path} {
  set block [ord::get_db_block]
  set lane_clocks [lane_clock_nets]
  set file [open $path w]
  puts $file "net\trule\ttype\tlength_um\tlane_clock"
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set lane_clock [expr {[$net getName] in $lane_clocks}]
    puts $file [format "%s\t%s\t%s\t%.1f\t%d" [$net getName] [$rule getName] [$net getSigType] [net_span $net] $lane_clock]
    incr count
  }
  close $file
  puts "rules: $count ruled nets in $path"
}

# ruled nets first
# the router gives up a net's rule to relieve congestion, and at the ECO's
# reroute it gave up the rule of four lane clock feeds at up to 1,100 um
# while 2,300 tracks of overflow stood elsewhere. A ruled net is given a
# length bound of twice its span, which routes it first and makes it give
# way last, and keeps off Metal2, which the cells' pin access crowds.
proc route_ruled_first {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set_net_routing -layers Metal3-Metal5 -max_length [expr {max(100.0, 2.0 * [net_span $net])}] [get_nets [$net getName]]
    incr count
  }
  puts "rules: $count ruled nets routed first"
}

# ruled nets kept
# in the ECO the repairs reroute the nets around congestion and gave up
# the rule of the same four clock feeds with the bound above, so their
# routed wires are kept from the repairs there
proc keep_ruled_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isDoNotTouch]} {
      set_dont_touch [get_nets [$net getName]]
      incr count
    }
  }
  puts "rules: $count more ruled nets kept from the repairs"
}
