set stage finish
set previous eco
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set started [clock seconds]

# checks on the routed design
check_placement
if {[info procs wiring_check] eq ""} {
  error "finish: the layout tool's hooks give no wiring check (FLOW_HOOKS)"
}
wiring_check
drt::check_drc -output_file $build_dir/finish_drc.rpt
check_antennas -report_file $build_dir/finish_antennas.rpt

# hand-off, written ahead of the extraction, which drops the router's patches
write_db $build_dir/finish.odb
write_def $build_dir/finish.def
write_verilog $build_dir/$level.v
write_sdc $build_dir/$level.sdc

# timing on extracted wires, slow and fast corners. The timer sees the
# extraction only once it is read back as SPEF.
# A layout with shorts is refused by the extractor. The stage then reports
# timing on estimated wires under a heading that says so, since the
# databases above are already written and sign-off extracts on its own.
set report $build_dir/finish.rpt
file delete -force $build_dir/$level.spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "finish: extraction refused: $message"
  set output [open $report w]
  puts $output "NO EXTRACTED PARASITICS: $message"
  puts $output "timing below is on wires estimated from placement"
  close $output
  estimate_parasitics -placement
} else {
  write_spef $build_dir/$level.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$level.spef
  }
  file delete -force $report
}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_clock_skew -digits 3}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format end -corner slow}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format end -corner fast}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "finish: [expr {[clock seconds] - $started}] s"
