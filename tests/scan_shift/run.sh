#!/usr/bin/env bash
# usage: tests/scan_shift/run.sh NETLIST [WORK_DIRECTORY]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
work=${2:-$root/build/scan_shift}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

if [[ -z $netlist || ! -f $netlist ]]; then
  echo "scan-shift: netlist '$netlist' not found" >&2
  exit 2
fi
for file in "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$cells"/empty.v "$root"/models/fakeram_256x128.v; do
  if [[ ! -f $file ]]; then
    echo "scan-shift: $file not found" >&2
    exit 2
  fi
done
mkdir -p "$work"

# chain lengths and polarities
status=0
rm -f "$work/chains.args"
python3 "$root/tests/scan_shift/chains.py" "$netlist" --plusargs "$work/chains.args" || status=1

# the kit has simulation models for RVT only, and the other flavours share their function
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$work/netlist_rvt.v"
python3 "$root/tests/scan_shift/clock_to_q.py" "$work/netlist_rvt.v" "$work/netlist_simulated.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$root/tests/scan_shift/scan_shift_tb.sv" "$work/netlist_simulated.v" \
  "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v \
  "$root"/models/fakeram_256x128.v 2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)

vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") | tee "$work/scan_shift.log"
if ! grep -qx "SCAN PASS" "$work/scan_shift.log"; then
  status=1
fi
exit $status
