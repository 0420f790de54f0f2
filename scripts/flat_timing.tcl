# MODE=func CORNER=slow OUT=build/physchk/flat, run as tools/check.mk says
# writes OUT/MODE_CORNER.txt with the figures, OUT/MODE_CORNER.paths.txt and,
# where clk_core is defined, OUT/MODE_CORNER.arrivals.tsv and .rx_arrivals.tsv,
# and the south inputs' hold slack in OUT/MODE_CORNER.south_hold.tsv.
# Anything that cannot be read or linked ends the session with exit status 1.

proc fail {text} {
  puts "flat_timing: $text"
  exit 1
}

foreach name {MODE CORNER OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
if {$mode ni {func mbist shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}

# kit and derates as the flow reads them
set ::env(LEVEL) tch_top
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc input {variable default} {
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  } else {
    set path $default
  }
  if {![file readable $path]} {
    fail "$variable: $path cannot be read"
  }
  return $path
}
set top_netlist [input TOP_NETLIST $build_root/tch_top/tch_top.v]
set lane_netlist [input LANE_NETLIST $build_root/tch_lane/tch_lane.v]
set top_spef [input TOP_SPEF $build_root/tch_top/tch_top.spef]
set lane_spef [input LANE_SPEF $build_root/tch_lane/tch_lane.spef]
set sdc [input SDC $root/constraints/tch_top_$mode.sdc]
file mkdir $out_dir
set stem $out_dir/${mode}_$corner
file delete -force $stem.txt $stem.paths.txt $stem.arrivals.tsv $stem.rx_arrivals.tsv \
  $stem.south_hold.tsv $stem.worst.txt
set started [clock milliseconds]

# libraries, one corner; the lane's own timing views are not read, so the
# lane links from its netlist
define_corners $corner
read_liberty -corner $corner [dict get $cell_lib $corner]
foreach master $sram_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
}

# design, flat across the lanes
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design tch_top]} {
  fail "tch_top did not link"
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$lane is not linked to the lane's netlist"
  }
}
set black_boxes {}
foreach cell [get_cells -hier *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    set name [get_property $cell ref_name]
    if {![regexp {^sg13g2_(fill|decap)_} $name]} {
      lappend black_boxes "[get_full_name $cell] ($name)"
    }
  }
}
if {[llength $black_boxes] > 0} {
  fail "[llength $black_boxes] cells without a timing model: [lrange $black_boxes 0 4]"
}

# parasitics before the constraints, which take the mean clock arrival, and
# again after them, since a load set later is timed wrongly until then
proc read_parasitics {} {
  global top_spef lane_spef lanes
  if {[catch {read_spef $top_spef} message]} {
    fail "top SPEF: $message"
  }
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $lane_spef} message]} {
      fail "lane SPEF on $lane: $message"
    }
  }
}
read_parasitics

# the layout's own margins are the flow's, and sign-off reads none
unset -nocomplain ::shift_hold_margin ::south_hold_margin ::command_hold_margin ::vec_out_setup_margin
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "constraints: $message"
}
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early

# the lanes keep the exceptions of their own constraints: the lockup hops,
# which only the deselected scan input sees outside shift, and no hold on
# the rx_clk synchronizer inputs, which the top's constraints time only for
# its own synchronizers
if {$mode ne "shift"} {
  foreach lane $lanes {
    set lockups [get_cells -quiet $lane/scan_lockup_latch_*]
    if {[llength $lockups] == 0} {
      fail "$lane has no lockup latches to except"
    }
    set_max_delay 7.6 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
    set_false_path -hold -from [get_clocks rx_clk] -to [get_pins $lane/*sync_stage1*/D]
  }
}
read_parasitics

# every driver with a load has parasitics
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report was not understood"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] drivers with loads and no parasitics, $partial partly annotated: [lrange $missing 0 4]"
}

# figures
proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set cells [llength [get_cells -hier *]]

report_checks -path_delay max -group_path_count 10 -format end > $stem.paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $stem.paths.txt
report_checks -path_delay max -group_path_count 1 >> $stem.paths.txt
report_checks -path_delay min -group_path_count 1 >> $stem.paths.txt

# the three worst paths of each check, with the levels that they start and
# end in, and in shift the scan clock's slew at the clock muxes
proc place_of {name} {
  if {[regexp {^(u_lane\d)/([^./]+)} $name -> lane unit]} {
    return "$lane.$unit"
  }
  if {[regexp {^([^./]+)} $name -> unit]} {
    return "top.$unit"
  }
  return $name
}
set worst [open $stem.worst.txt w]
foreach check {max min} {
  foreach path [find_timing_paths -path_delay $check -group_path_count 3 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $worst [format "path %s %.4f %s %s %s %s" [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [place_of $from] [place_of $to] $from $to]
  }
}
if {$mode eq "shift"} {
  foreach pin [get_pins {u_core_clock_mux.u_mux/A1 u_rx_clock_mux.u_mux/A1}] {
    puts $worst [format "slew %s %.4f" [get_full_name $pin] \
      [get_property $pin slew_max]]
  }
}
close $worst

# clock arrival at every register and SRAM clock pin of clk_core, and of
# rx_clk in a file of its own; clock gates and lockup latches are left out
set arrivals 0
if {$mode ne "shift"} {
  foreach {clock file} [list clk_core $stem.arrivals.tsv rx_clk $stem.rx_arrivals.tsv] {
    set table [open $file w]
    puts $table "pin\tlevel\tkind\tlate_ns\tearly_ns"
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      set name [get_full_name $pin]
      set level top
      if {[regexp {^(u_lane\d)/} $name -> lane]} {
        set level $lane
      }
      set kind [expr {[get_name [get_property $cell liberty_cell]] in $sram_masters ? "sram" : "register"}]
      puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" $name $level $kind \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      if {$clock eq "clk_core"} {
        incr arrivals
      }
    }
    close $table
  }
}

# hold slack of every south input port into the lanes
set ports [open $stem.south_hold.tsv w]
puts $ports "port\thold_ns"
foreach port [get_ports {pe_rx*_data* pe_rx*_strb*}] {
  puts $ports [format "%s\t%.4f" [get_full_name $port] [get_property $port slack_min]]
}
close $ports

set results [open $stem.txt w]
puts $results "mode $mode"
puts $results "corner $corner"
puts $results "cells $cells"
puts $results "setup_wns_ns $setup_wns"
puts $results "setup_tns_ns $setup_tns"
puts $results "setup_failing_endpoints $setup_failing"
puts $results "hold_wns_ns $hold_wns"
puts $results "hold_tns_ns $hold_tns"
puts $results "hold_failing_endpoints $hold_failing"
puts $results "clock_pins $arrivals"
puts $results "seconds [expr {([clock milliseconds] - $started) / 1000}]"
close $results
puts "flat_timing: $mode $corner setup $setup_wns ns ($setup_tns), hold $hold_wns ns ($hold_tns), $cells cells"
