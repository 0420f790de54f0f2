include = "signoff/tch_top.limits.toml"
design = "designs/tch_top.json"

# the lane's timing views; before the lane is laid out, early runs take
# those of its synthesized netlist (-D lane_views=build/tch_lane/synth/views)
[vars]
lane_views = "build/tch_lane"
final_def = "build/tch_top/finish.def"
synth = "build/tch_top/synth/tch_top.v"

[files]
synth = "$synth"
def = "$final_def"
gds = "build/tch_top/final.gds"

# the layout is made with the kit's own LEF, whose vias the platform's lacks
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/tch_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tch_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tch_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tch_lane"
lef = "build/tch_lane/tch_lane.lef"
gds = "build/tch_lane/final.gds"
lib = { slow = "$lane_views/tch_lane_slow.lib", typical = "$lane_views/tch_lane_typ.lib", fast = "$lane_views/tch_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_capture.u_wptr.wr_gray*"]
to = ["u_cmd_capture.u_gray_sync.sync_stage1*"]
reason = "Gray write pointer of the command group, one bit changes per rx_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_sync.u_sync.sync_stage2*"]
to = ["u_rx_state_sync.sync_stage1*"]
reason = "synchronized rx_rst_n, seen from the core side as the write-side reset state"

[[crossing]]
scheme = "other"
from = ["u_rx_reset_sync.u_sync.sync_stage2*"]
to = ["u_lane*.rx_rst_n"]
reason = "synchronized rx_rst_n into each lane, whose own reset-state synchronizer takes it into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_bist_ctrl.u_mbist_sync.sync_stage1*"]
reason = "asynchronous BIST request pin"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_capture.g_pin*.u_fifo.g_entry*"]
reason = "command FIFO words, read only in entries that the synchronized write pointer has passed"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "scan lockup latches, one where a chain passes between the clock trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the layout flow"

# Each rail is fed at five TopMetal2 taps, three on the north edge at 1/6, 1/2
# and 5/6 of the die width and two on the south edge at 1/4 and 3/4, each on
# the outermost full-width strap of its rail. The figures are those that the
# floorplan writes to build/tch_top/power_taps.toml for the die of
# 4094.40 x 1629.18 um, and make check-taps compares the two.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 682.40, 1569.78], ["TopMetal2", 2047.20, 1569.78], ["TopMetal2", 3412.00, 1569.78],
               ["TopMetal2", 1023.60, 69.78], ["TopMetal2", 3070.80, 69.78]]
sources.VSS = [["TopMetal2", 682.40, 1599.78], ["TopMetal2", 2047.20, 1599.78], ["TopMetal2", 3412.00, 1599.78],
               ["TopMetal2", 1023.60, 39.78], ["TopMetal2", 3070.80, 39.78]]

# runs beside the twelve of the main bench, on the same bench
[[extra_bench]]
top = "tch_tb"
files = ["tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=bist_reset"]

[[extra_bench]]
top = "tch_tb"
files = ["tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=vec_loop"]

[[extra_bench]]
top = "tch_tb"
files = ["tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=write_latency"]

[[extra_bench]]
top = "tch_tb"
files = ["tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=bist_abort"]

[[extra_bench]]
top = "tch_tb"
files = ["tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=bist_cuts"]
