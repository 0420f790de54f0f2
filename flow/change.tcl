set stage change
set previous eco
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/procs.tcl
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# metal-only change on the routed base: saturating error counters
# (specification, Metal-only changes). Cells, fill, pins and outline stay;
# spares are wired by query, and only the nets whose pins change are routed
# again.

# every instance as placed, fill included
proc placements {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [placements $block]

# names as the netlist writes them, without the escapes of the database
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc net_named {name} {
  global nets_by_name
  if {![dict exists $nets_by_name $name]} {
    error "change: no net $name in the base"
  }
  return [dict get $nets_by_name $name]
}
proc inst_named {name} {
  global insts_by_name
  if {![dict exists $insts_by_name $name]} {
    error "change: no instance $name in the base"
  }
  return [dict get $insts_by_name $name]
}

# plan from the base netlist
write_verilog $build_dir/change_base.v
set counter_args {}
foreach counter $change_counters {
  lappend counter_args --counter $counter
}
exec python3 $root/scripts/eco_plan.py $build_dir/change_base.v --liberty [dict get $cell_lib slow] \
  {*}$counter_args --out $build_dir/change_plan.txt >@ stdout 2>@ stderr
set file [open $build_dir/change_plan.txt]
set plan [split [string trim [read $file]] "\n"]
close $file

# the counters' registers, by their output nets
set counter_flops [dict create]
foreach line $plan {
  set words [split $line " "]
  if {[lindex $words 0] eq "counter"} {
    set counter [lindex $words 1]
  } elseif {[lindex $words 0] eq "outputs"} {
    set flops {}
    foreach name [lrange $words 1 end] {
      foreach iterm [[net_named $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend flops [$iterm getInst]
        }
      }
    }
    dict set counter_flops $counter $flops
  }
}

# worst setup and hold slack at the counters' D pins
proc counter_slack {counter_flops} {
  set report {}
  dict for {counter flops} $counter_flops {
    set setup {}
    set hold {}
    foreach flop $flops {
      set pin [get_pins "[$flop getName]/D"]
      lappend setup [get_property $pin slack_max]
      lappend hold [get_property $pin slack_min]
    }
    lappend report [list $counter [format %.3f [tcl::mathfunc::min {*}$setup]] [format %.3f [tcl::mathfunc::min {*}$hold]]]
  }
  return $report
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# free spares: every input on a spare tie net, no output connected
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && $net ne ""} {
        return 0
      }
    } elseif {$net eq "NULL" || $net eq "" || ![string match spare_g*_lo_* [$net getName]]} {
      return 0
    }
  }
  return 1
}
set used {}
proc nearest_spare {master point} {
  global block used
  set best ""
  set best_distance 0
  lassign $point x y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_g* [$inst getName]]} {
      continue
    }
    if {[$inst getName] in $used || ![is_free $inst]} {
      continue
    }
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no free spare $master left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  return $best
}

set touched {}
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    lappend touched $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  lappend touched $net
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc extracted {name} {
  global build_dir corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
extracted change_base
set slack_before [counter_slack $counter_flops]

set changes {}
proc record {counter role inst served nets} {
  global changes dbu
  lassign [location $inst] ix iy
  lassign [centre $served] cx cy
  lappend changes [format "%-34s %-14s %-28s %-16s %8.2f %8.2f %7.1f  %s" $counter $role [$inst getName] \
    [[$inst getMaster] getName] [expr {$ix / $dbu}] [expr {$iy / $dbu}] \
    [expr {(abs($ix - $cx) + abs($iy - $cy)) / $dbu}] $nets]
}

# the plan by counter: its output nets, and each entering net with its idle
# value and the pins that read it
set counters {}
foreach line $plan {
  set words [split $line " "]
  switch [lindex $words 0] {
    counter {
      set counter [lindex $words 1]
      lappend counters $counter
      set entering($counter) {}
    }
    outputs {
      set plan_outputs($counter) [lrange $words 1 end]
    }
    enter {
      lappend entering($counter) [lrange $words 1 end]
    }
    default {
      error "change: plan line not understood: $line"
    }
  }
}

global_route -start_incremental
set index 0
foreach counter $counters {
  set tag [regsub -all {[^A-Za-z0-9]+} [lindex [split $counter .] end] _]
  set prefix "change_${tag}"
  set flops [dict get $counter_flops $counter]
  if {[llength $flops] != 16} {
    error "change: $counter has [llength $flops] bits, the compare takes 16"
  }

  # the event muxes go next to the logic that they feed
  set muxes {}
  foreach enter $entering($counter) {
    set loads {}
    foreach pin [lrange $enter 2 end] {
      set split [string last / $pin]
      set inst [inst_named [string range $pin 0 [expr {$split - 1}]]]
      lappend loads [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    set served [lmap iterm $loads {$iterm getInst}]
    lappend muxes [list [nearest_spare sg13g2_mux2_1 [centre $served]] [lindex $enter 0] [lindex $enter 1] $loads $served]
  }

  # all-ones compare: the bits in fours along the counter's longer side,
  # a nand4 at each four, the nor4 between them and the muxes
  set xs [lmap flop $flops {lindex [location $flop] 0}]
  set ys [lmap flop $flops {lindex [location $flop] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [location $flop] $axis]}]]
  set lows {}
  set nands {}
  for {set first 0} {$first < 16} {incr first 4} {
    set served [lmap item [lrange $order $first [expr {$first + 3}]] {lindex $item 0}]
    set nets [lmap flop $served {[$flop findITerm Q] getNet}]
    set nand [nearest_spare sg13g2_nand4_1 [centre $served]]
    set low [new_net "${prefix}_low[expr {$first / 4}]"]
    foreach pin {A B C D} net $nets {
      rewire [$nand findITerm $pin] $net
    }
    rewire [$nand findITerm Y] $low
    record $counter "compare" $nand $served [lmap net $nets {string map {\\ {}} [$net getName]}]
    lappend lows $low
    lappend nands $nand
  }
  set nor [nearest_spare sg13g2_nor4_1 [centre [concat $nands [lmap mux $muxes {lindex $mux 0}]]]]
  set full [new_net "${prefix}_full"]
  foreach pin {A B C D} low $lows {
    rewire [$nor findITerm $pin] $low
  }
  rewire [$nor findITerm Y] $full
  record $counter full $nor [concat $nands [lmap mux $muxes {lindex $mux 0}]] [$full getName]

  # each entering net takes a mux that holds it at its idle value while full
  foreach mux_entry $muxes {
    lassign $mux_entry mux name idle loads served
    set event [net_named $name]
    set gated [new_net "${prefix}_event[incr index]"]
    rewire [$mux findITerm A0] $event
    rewire [$mux findITerm S] $full
    if {$idle == 1} {
      rewire [$mux findITerm A1] $full
    }
    rewire [$mux findITerm X] $gated
    foreach iterm $loads {
      rewire $iterm $gated
    }
    record $counter "event, idle $idle" $mux $served "$name -> [$gated getName]"
  }
}

foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}

# the touched nets lose their wires and are routed again
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental
set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/change_drc.rpt \
  -bottom_routing_layer $lowest -top_routing_layer $highest

# antennas, mended in metal alone
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "change: $violations antenna violations, metal jumpers, round $round"
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $build_dir/change_drc.rpt \
    -bottom_routing_layer $lowest -top_routing_layer $highest
}
if {[check_antennas] != 0} {
  error "change: antenna violations left after metal jumpers"
}

# nothing placed may differ from the base
set after [placements $block]
set moved 0
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    puts "change: $name differs from the base: $cell"
    incr moved
  }
}
if {$moved || [dict size $after] != [dict size $before]} {
  error "change: $moved cells added, moved or changed, [expr {[dict size $before] - [dict size $after]}] removed"
}

# timing of the counters after the change
extracted change
set slack_after [counter_slack $counter_flops]

set report $build_dir/change.rpt
tee -file $report -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set file [open $build_dir/change_list.txt w]
puts $file [format "%-34s %-14s %-28s %-16s %8s %8s %7s  %s" counter role spare cell x_um y_um dist_um nets]
foreach line $changes {
  puts $file $line
}
puts $file ""
puts $file "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $file "  $name"
}
puts $file ""
puts $file "slack at the counters' D pins (ns): setup before, after; hold before, after"
foreach old $slack_before new $slack_after {
  puts $file [format "  %-34s %8s %8s %8s %8s" [lindex $old 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2]]
}
close $file
set file [open $build_dir/change_list.txt]
puts -nonewline [read $file]
close $file

write_db $build_dir/change.odb
write_def $build_dir/change.def
puts "change: [expr {[clock seconds] - $started}] s"
