#!/bin/sh
# tools/equiv.sh LEVEL NETLIST STAGES OUT_DIR BLACKBOX CLOCKS FILES...
# Proves NETLIST equal to the RTL. BLACKBOX is a hardened block or -, CLOCKS
# a comma-separated list. eqcheck takes no path through a link and no input
# in its own folder, so it runs in the real folder with the inputs below it.
# For a netlist with scan chains, DROP names the scan outputs, which leave
# both sides, and HOLD the inputs held in functional mode (scan_en:0).
set -e
level=$1 netlist=$2 stages=$3 out=$4 blackbox=$5 clocks=$6
shift 6
root=$(pwd)
sources=""
for file in "$@"; do
  sources="$sources $root/$file"
done
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
if [ -n "${DROP:-}" ]; then
  python3 scripts/drop_port.py "$level" "$netlist" "$out/in/netlist.v" $DROP
else
  cp "$netlist" "$out/in/netlist.v"
fi
cp -r "$stages" "$out/in/stages"
cd "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in 512x64 256x32 512x32; do
  libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib"
done
box=""
for port in ${DROP:-}; do
  box="$box --remove-port $port"
done
if [ "$blackbox" != "-" ]; then
  box="$box --blackbox $blackbox"
fi
gatesyn ref --top "$level" $(printf -- '--lib %s ' $libs) $box --findings in/findings.txt \
  -o in/reference.v $sources > ref.log 2>&1 || { tail -n 20 ref.log; exit 1; }

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quoted $libs)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $(echo "$clocks" | tr , ' '))]
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
JOB
if [ -n "${HOLD:-}" ]; then
  echo "constants: {$(echo "$HOLD" | sed 's/:/: /g; s/,/, /g')}" >> job.yaml
fi
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict" eqcheck.log || tail -n 20 eqcheck.log
exit $status
