#!/bin/bash
# Each physical check must fail on its bad input in tests/cases, with exit
# status 1 and the failed item named. A crash or a pass is a failure here.
set -uo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cases=tests/cases
passed=0
failed=0

expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  if [ "$status" -eq 1 ] && grep -q -- "$pattern" <<< "$output"; then
    echo "PASS $name: fails with '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit status $status, expected 1 with '$pattern'"
    tail -n 5 <<< "$output"
    failed=$((failed + 1))
  fi
}

expect_fail flat_timing "FAIL flat/func/fast/hold" \
  python3 scripts/flat_timing.py $cases/check_flat_timing_hold

expect_fail lane_edge_area "FAIL lane_edge_area: Metal3 polygon of 0.133 um2" \
  python3 scripts/lane_edge_area.py --case $cases/lane_edge_area_small.txt

expect_fail check_taps "FAIL VDD: source \['TopMetal2', 1978.88, 1569.78\]" \
  python3 scripts/check_taps.py $cases/check_taps_moved.toml signoff/tch_top.toml

expect_fail skew "FAIL skew $cases/check_skew_spread.tsv: 0.850 ns" \
  python3 scripts/skew.py $cases/check_skew_spread.tsv

expect_fail lane_arrivals "FAIL lane arrivals $cases/check_lane_arrivals_far.tsv: 0.080 ns" \
  python3 scripts/lane_arrivals.py $cases/check_lane_arrivals_far.tsv

expect_fail utilization "FAIL utilization: 91.2%" \
  python3 scripts/utilization.py $cases/check_utilization_crowded.def \
  --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

expect_fail utilization_band "FAIL utilization: 63.8%" \
  python3 scripts/utilization.py $cases/check_utilization_edge.def \
  --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

expect_fail channels "FAIL channel u_lane2 to u_lane3: 40.00 um" \
  python3 scripts/channels.py $cases/check_channels_wide.def \
  --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $cases/check_channels_lane.lef

expect_fail channel_buffers "FAIL channel 0/1 at y 60.48 to 79.38 um: 63.5 um2 in 3 rows" \
  python3 scripts/channel_buffers.py $cases/check_channel_buffers_cluster.def \
  --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $cases/check_channels_lane.lef

expect_fail ir_sram "u_lane3/u_drive.g_bank\\[1\\].u_sram.u_macro/VDD! .* 1.333 .*FAIL" \
  python3 scripts/ir_sram.py --lane-ir $cases/check_ir_sram/lane --top-ir $cases/check_ir_sram/top

expect_fail power_table "power_table_bad_row.tsv:3: unreadable power 'nan W'" \
  python3 scripts/power_table.py tch_lane $cases/power_table_bad_row.tsv

expect_fail ci_gate_hold "FAIL tch_lane.route.hold WNS -0.018 ns" \
  python3 scripts/ci_gate.py tch_lane --build $cases/check_ci_gate_route --connect $cases/check_ci_gate_route/route_connect.txt --pending $cases/check_ci_gate_route/pending

expect_fail ci_gate_stale "FAIL tch_lane.route.unrouted is pending, but nothing under it fails" \
  python3 scripts/ci_gate.py tch_lane --build $cases/check_ci_gate_route --connect $cases/check_ci_gate_route/route_connect.txt --pending $cases/check_ci_gate_route/pending

expect_fail ci_gate_drc "FAIL tch_lane.route.drc 2 router violations" \
  python3 scripts/ci_gate.py tch_lane --build $cases/check_ci_gate_route --connect $cases/check_ci_gate_route/route_connect.txt --pending /dev/null

expect_fail dropped_rules "FAIL lane clock          lane_bus_west_0_net" \
  python3 scripts/dropped_rules.py $cases/dropped_rules_lane_clock.log $cases/dropped_rules_nets.tsv

expect_fail dropped_rules_long_clock "FAIL clock over 250 um   clknet_4_0_0__00266_" \
  python3 scripts/dropped_rules.py $cases/dropped_rules_lane_clock.log $cases/dropped_rules_nets.tsv

expect_fail congestion_table "congestion_unparsed.rpt:5: line not understood" \
  python3 scripts/congestion_table.py $cases/congestion_unparsed.rpt \
  --def $cases/check_channels_wide.def --lef $cases/check_channels_lane.lef

echo "check_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
