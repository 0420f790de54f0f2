# Timing view of the lane at one corner, from the synthesized netlist with
# ideal clocks, for the top's checks until the lane's layout gives its own.
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {512x64 256x32 512x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_$sram_corner.lib
}
read_verilog $::env(NETLIST)
link_design tch_lane

# the views carry no port driver, so the top's own drivers count once
set timing_views 1
read_sdc constraints/tch_lane_func.sdc
write_timing_model -library_name tch_lane_$corner $::env(OUT)
