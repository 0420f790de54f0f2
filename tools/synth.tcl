# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR BLACKBOX SHAPE FILES...
# BLACKBOX is a module kept as a hardened block, or - for none. SHAPE is flat
# for the netlist of the flow, or modules for a build that keeps every module,
# whose only use is the cell count of each unit.
lassign $argv level sdc out blackbox shape
set files [lrange $argv 5 end]
file mkdir $out

set_thread_count 8

# slow corner: standard cells first, since they set the units, then the SRAMs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {512x64 256x32 512x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# the kit's platform bars these; the scan flop stays free for scan insertion
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# registers keep their RTL names and values, so the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$shape eq "modules"} {
  set_keep_hierarchy -all
}
if {$blackbox ne "-"} {
  read_rtl -top $level -blackbox $blackbox {*}$files
} else {
  read_rtl -top $level {*}$files
}
read_sdc -read_dir /opt/signoff $sdc

# the clock gates and clock muxes of the wrappers stay as written, enabled or not
set clock_cells [get_cells -quiet -hier {*u_icg *u_mux}]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

if {$shape eq "modules"} {
  synthesize
  report_results
  write_json $out/$level.json
} else {
  synthesize -stages $out/stages
  report_results
  report_results > $out/results.txt
  report_estimate > $out/estimate.txt
  report_cell_usage > $out/cell_usage.txt
  report_checks -path_count 20 > $out/paths.txt
  write_netlist $out/$level.v
  write_json -flat $out/$level.json
}
