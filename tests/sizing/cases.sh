#!/usr/bin/env bash
# usage: tests/sizing/cases.sh [-r RTL_DIRECTORY] [-w WORK_DIRECTORY] COLLECTORS CASE [CASE ...]
# builds the testbench at the collector count given, from rtl/ or from the directory given, and runs each case once
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
directory=$root/rtl
work=
while getopts "r:w:" option; do
  case $option in
    r) directory=$(cd "$OPTARG" && pwd) ;;
    w) work=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
collectors=${1:?collector count}
shift
if (( $# == 0 )); then
  echo "cases: no case given" >&2
  exit 2
fi
work=${work:-$root/build/sizing/cases_c$collectors}
mkdir -p "$work"

# bench copy at this count
# The bench's own count is a localparam and the top instance takes the RTL default, so the copy sets both.
sed -E -e "s/localparam int COLLECTORS = [0-9]+;/localparam int COLLECTORS = $collectors;/" \
  -e "s/^  quickstep_rf dut \(/  quickstep_rf #(.COLLECTORS(COLLECTORS)) dut (/" \
  "$root/tb/quickstep_rf_tb.sv" > "$work/quickstep_rf_tb.sv"
if ! grep -q "COLLECTORS = $collectors;" "$work/quickstep_rf_tb.sv" \
    || ! grep -q "#(.COLLECTORS(COLLECTORS)) dut" "$work/quickstep_rf_tb.sv"; then
  echo "cases: the bench copy does not carry COLLECTORS = $collectors" >&2
  exit 2
fi

# build
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/design.json")
sources=("${sources[@]/#rtl/$directory}")
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module quickstep_rf_tb \
  -o bench --x-initial unique --x-assign unique --build -j 1 \
  "$root/models/fakeram_256x128.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${sources[@]}" \
  "$work/quickstep_rf_tb.sv" > "$work/build.log" 2>&1 || { echo "cases: build failed, see $work/build.log" >&2; exit 1; }

# runs
cd "$root"
status=0
for name in "$@"; do
  log=$work/$name.log
  "$work/obj/bench" +verilator+seed+1 +test=$name +period_ns=1 > "$log" 2>&1 || true
  figures=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ' ')
  verdict=$(grep -o 'BENCH [A-Z]*' "$log" | tail -1 || true)
  [[ $verdict == "BENCH PASS" ]] || status=1
  echo "collectors $collectors $name ${figures:-no figures }${verdict:-no verdict}"
done
exit $status
