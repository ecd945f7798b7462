#!/bin/sh
# equiv.sh rtl WORK NETLIST STAGES FILELIST KERNEL_TAPS
# equiv.sh gated WORK NETLIST FILELIST KERNEL_TAPS
# equiv.sh layout WORK SYNTHESIZED PLACED
# equiv.sh layouts WORK RELEASED PATCHED
# equiv.sh spares WORK SYNTHESIZED PATCHED REGISTERS
set -eu

kind=$1
tools=$(cd "$(dirname "$0")" && pwd -P)
top=cayenne
sram=RM_IHPSG13_%s_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/stdcell.lib"
cp "$SRAM_DIR/lib/$(printf $sram 1P)" "$work/in/sram_1p.lib"
cp "$SRAM_DIR/lib/$(printf $sram 2P)" "$work/in/sram_2p.lib"

# scan outputs are stitched in the layout and tied low in the source
case $kind in
rtl)
  netlist=$3 stages=$4 file_list=$5 taps=$6
  grep -v '^[[:space:]]*\(#\|$\)' "$file_list" > "$work/in/sources.f"
  gatesyn ref --top $top -G KERNEL_TAPS=$taps --ignore-assertions --remove-port scan_out \
    --lib "$work/in/stdcell.lib" --lib "$work/in/sram_1p.lib" --lib "$work/in/sram_2p.lib" \
    --findings "$work/ref.findings" -o "$work/in/ref.v" $(cat "$work/in/sources.f") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
  cp -r "$stages" "$work/in/stages"
  python3 "$tools/drop_outputs.py" "$netlist" "$work/in/netlist.v" --top $top --port scan_out
  ;;
gated)
  netlist=$3 file_list=$4 taps=$5
  grep -v '^[[:space:]]*\(#\|$\)' "$file_list" > "$work/in/sources.f"
  gatesyn ref --top $top -G KERNEL_TAPS=$taps --ignore-assertions --remove-port scan_out \
    --lib "$work/in/stdcell.lib" --lib "$work/in/sram_1p.lib" --lib "$work/in/sram_2p.lib" \
    --findings "$work/ref.findings" -o "$work/in/ref.v" $(cat "$work/in/sources.f") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
  python3 "$tools/drop_outputs.py" "$netlist" "$work/in/netlist.v" --top $top --port scan_out
  ;;
layout)
  python3 "$tools/drop_outputs.py" "$3" "$work/in/synthesized.v" --top $top --port scan_out
  python3 "$tools/drop_outputs.py" "$4" "$work/in/netlist.v" --top $top --port scan_out --bypass scan_lockup
  ;;
spares)
  # each line of REGISTERS: a spare flop and the register of the source whose function it took
  renames=""
  while read -r spare register; do
    [ -n "$spare" ] || continue
    name=$(register="$register" awk '$1 ~ /^sg13g2_/ && index($2, "\\" ENVIRON["register"] "$") == 1 { print substr($2, 2) }' "$3")
    [ "$(printf '%s\n' "$name" | grep -c .)" = 1 ] || { echo "no single register $register in $3" >&2; exit 1; }
    renames="$renames --rename $spare=$name"
  done < "$5"
  [ -n "$renames" ] || { echo "no registers in $5" >&2; exit 1; }
  python3 "$tools/drop_outputs.py" "$3" "$work/in/synthesized.v" --top $top --port scan_out
  python3 "$tools/drop_outputs.py" "$4" "$work/in/netlist.v" --top $top --port scan_out --bypass scan_lockup $renames
  kind=layout
  ;;
layouts)
  python3 "$tools/drop_outputs.py" "$3" "$work/in/synthesized.v" --top $top --port scan_out --bypass scan_lockup
  python3 "$tools/drop_outputs.py" "$4" "$work/in/netlist.v" --top $top --port scan_out --bypass scan_lockup
  kind=layout
  ;;
*)
  echo "unknown check $kind" >&2
  exit 2
  ;;
esac
cp "$tools/equiv_$kind.yaml" "$work/job.yaml"

# exit 2 is no answer and fails like a difference
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if grep -q 'Verdict:' run.log; then
  grep -e 'diagnosis:' -e 'Verdict:' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'
else
  tail -20 run.log
fi
exit $status
