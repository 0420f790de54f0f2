include = "signoff/tch_lane.limits.toml"
design = "designs/tch_lane.json"

# the decks run on a die of 1.3 mm2 beside other jobs
patience = 2

# the layout under sign-off; a run can take others
# (-D final_def=..., -D synth=...)
[vars]
final_def = "build/tch_lane/finish.def"
synth = "build/tch_lane/synth/tch_lane.v"

[files]
synth = "$synth"
def = "$final_def"
gds = "build/tch_lane/final.gds"

# the layout is made with the kit's own LEF, whose vias the platform's lacks
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/tch_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tch_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tch_lane_shift.sdc"]

# Port budgets of the lane, against its own mean clock arrival.
#
# South ports face the top's pins across the top's south band of about 15 um.
# The top's budget there is 3.1 ns, and its port buffer and band wire add up
# to about 0.2 ns at the slow corner, so the lane takes 3.3 ns.
#
# North ports are driven by and drive flops of the top's corridor, up to about
# 1.4 mm away. At the slow corner with 5% derate a corridor flop gives its
# output about 0.5 ns after the clock, and 1.4 mm of repeated Metal3 to Metal5
# wire with four or five buffers takes about 1.2 ns, so the top spends about
# 1.7 ns of the 3.5 ns that the lane leaves it, and 1.8 ns stay for the
# top's share of the 0.7 ns skew across the levels and for detours. The same
# holds for outputs, whose capture flop in the corridor needs about 0.2 ns of
# setup. The lane keeps 7.843 - 0.235 - 3.5 = 4.1 ns for its own flop next
# to the pin, far more than it needs, so 3.5 ns in and out is the start.
[[timing.port]]
name = "pe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The banks' model is the kit's array behind a wrapper of the project's, which
# can hold one stuck bit under a plusarg. Without the plusarg it is the kit's
# model, and only the fault bench below gives it.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/bist/sram_512x64_fault_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_ctrl.u_wptr.wr_gray*"]
to = ["u_fifo_ctrl.u_gray_sync.sync_stage1*"]
reason = "Gray write pointer, one bit changes per rx_clk edge"

# The read pointer enters on fifo_ptr from the top, whose fifo_master sets it
# from the command group's synchronized write pointer, so no synchronizer of
# the lane's own qualifies the read; the top's entry checks that structure.
[[crossing]]
scheme = "other"
from = ["g_pin*.u_fifo.g_entry*"]
reason = "FIFO words, read only in entries that the top's synchronized write pointer has passed"

# The write-side reset clears the core side's reset-state synchronizer
# directly, and its release reaches the core side only through that chain.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_state_sync.sync_stage*"]
reason = "write-side reset, released into clk_core through its two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["scan_mode", "vec_lane[44]", "vec_lane[45]", "vec_lane[46]", "vec_lane[47]"]
reason = "scan_mode selects the clocks in the top alone, and the top four vector bits are reserved"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "scan lockup latches, one where a chain passes between the clock trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the layout flow"

# BIST of lane 0's bank 1 with one stuck bit, which must end with mbist_fail
# and the bank's own fail bit, each other SRAM passing
[[extra_bench]]
top = "tch_fault_tb"
files = ["rtl/top/*.sv", "tb/bist/tch_fault_tb.sv"]
plusargs = ["+sram_fault=u_lane0.u_drive.g_bank[1].u_sram.u_macro +sram_fault_word=300 +sram_fault_bit=45 +sram_fault_value=1 +expect_mbist=7 +expect_lane0=b",
            "+sram_fault=u_lane0.u_drive.g_bank[1].u_sram.u_macro +sram_fault_word=301 +sram_fault_bit=12 +sram_fault_value=0 +expect_mbist=7 +expect_lane0=b"]

[power]
workload = "test=workload"

# the lane on its own ports, for what the top never sends it
[[extra_bench]]
top = "tch_lane_tb"
files = ["tb/tch_lane_tb.sv"]
plusargs = ["+test=drive_slot"]

# the top's runs of the expected-data loop, the windows at every write latency
# and the March cut by mbist_en or a core reset, which reach the lane's
# compare, credits and March stop
[[extra_bench]]
top = "tch_tb"
files = ["rtl/top/*.sv", "tb/tch_bench_if.sv", "tb/tch_model_pkg.sv", "tb/tch_bench_pkg.sv", "tb/tch_tb.sv"]
plusargs = ["+test=vec_loop", "+test=write_latency", "+test=bist_abort", "+test=bist_cuts", "+test=bist_reset"]
