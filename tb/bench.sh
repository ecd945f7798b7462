#!/bin/sh
# usage: tb/bench.sh [files | build | run [PLUSARGS ...]]
# files: writes build/bench/files.f, the RTL with the kit's SRAM and cell models, and files_kit.f
# build: also builds the testbench with Verilator
# run:   also runs the given plusargs entry, or every entry of the bench in design.json
# BENCH_OUT selects another build folder (default build/bench)
set -e
cd "$(dirname "$0")/.."
step=${1:-run}
[ $# -gt 0 ] && shift
out=${BENCH_OUT:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=7.299
mkdir -p $out

# the kit's cell Verilog needs sequential UDPs and specify blocks, which Verilator lacks
cp tb/kit_cells.sv $out/cells.sv

python3 - > $out/rtl.f <<'EOF'
import glob, json, os
if os.path.exists("design.json"):
    files = json.load(open("design.json"))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print("\n".join(files))
EOF

cat > $out/files.f <<EOF
+define+FUNCTIONAL
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$out/cells.sv
-y rtl
+libext+.sv
$(cat $out/rtl.f)
tb/cayenne_tb.sv
EOF

# four-state simulators take the kit's own cell Verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed "s#^$out/cells.sv\$#$cells/sg13g2_udp.v\n$cells/sg13g2_stdcell.v#" $out/files.f > $out/files_kit.f
[ "$step" = files ] && exit 0

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 4 \
  --top-module cayenne_tb --Mdir $out/obj -o bench -f $out/files.f > $out/build.log 2>&1 || {
  grep -m 5 '%Error' $out/build.log
  exit 1
}
[ "$step" = build ] && exit 0

if [ $# -gt 0 ]; then
  runs=$*
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
echo "$runs" | while read -r entry; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $out/obj/bench $entry +period_ns=$period > "$out/run.$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.$name.log" | tail -1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
done
