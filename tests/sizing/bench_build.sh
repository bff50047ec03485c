# sourced by workload.sh and cases.sh: build_bench COLLECTORS RTL_DIRECTORY WORK_DIRECTORY builds the testbench at
# that collector count into WORK_DIRECTORY/obj/bench
build_bench() {
  local collectors=$1 directory=$2 work=$3
  local root
  root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
  mkdir -p "$work"

  # bench copy at this count
  # The bench's own count is a localparam and the top instance takes the RTL default, so the copy sets both.
  sed -E -e "s/localparam int COLLECTORS = [0-9]+;/localparam int COLLECTORS = $collectors;/" \
    -e "s/^  quickstep_rf dut \(/  quickstep_rf #(.COLLECTORS(COLLECTORS)) dut (/" \
    "$root/tb/quickstep_rf_tb.sv" > "$work/quickstep_rf_tb.sv"
  if ! grep -q "COLLECTORS = $collectors;" "$work/quickstep_rf_tb.sv" \
      || ! grep -q "#(.COLLECTORS(COLLECTORS)) dut" "$work/quickstep_rf_tb.sv"; then
    echo "bench: the bench copy does not carry COLLECTORS = $collectors" >&2
    return 2
  fi

  # build
  local sources cells
  mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
    "$root/design.json")
  sources=("${sources[@]/#rtl/$directory}")
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
    --top-module quickstep_rf_tb -o bench --x-initial unique --x-assign unique --build -j 1 \
    "$root/models/fakeram_256x128.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${sources[@]}" \
    "$work/quickstep_rf_tb.sv" > "$work/build.log" 2>&1 || { echo "bench: build failed, see $work/build.log" >&2; return 1; }
}
