#!/usr/bin/env bash
# usage: tests/tex_request/run.sh [RTL_FILE] [WORK_DIRECTORY]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl/qs_tex_request.sv}
work=${2:-$root/build/tex_request}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

for file in "$rtl" "$root/rtl/qs_select_load_register.sv" "$root/rtl/qs_select_register.sv" \
  "$root/rtl/qs_gated_register.sv" "$root/rtl/qs_clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [[ ! -f $file ]]; then
    echo "tex-request: $file not found" >&2
    exit 2
  fi
done

iverilog -g2012 -o "$work/tex_request.vvp" -s tex_request_tb "$root/tests/tex_request/tex_request_tb.sv" "$rtl" \
  "$root/rtl/qs_select_load_register.sv" "$root/rtl/qs_select_register.sv" "$root/rtl/qs_gated_register.sv" \
  "$root/rtl/qs_clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 2; }

status=0
for test in full_empty back_to_back last_transfer ready_toggle reset after_reset random one_free_place producers \
  port_enable_low; do
  vvp -n "$work/tex_request.vvp" +test=$test +seed=${SEED:-1} > "$work/$test.log" 2>&1 || status=1
  # an assertion in the RTL fails the case whatever the bench's own verdict
  if ! grep -q "^PASS $test" "$work/$test.log" || grep -q "^ERROR:" "$work/$test.log"; then
    status=1
  fi
  grep -E "^(PASS|FAIL|ERROR)" "$work/$test.log" | head -n 5 || echo "FAIL $test: no verdict"
done
exit $status
