#!/usr/bin/env bash
# usage: tests/sizing/workload.sh COLLECTORS SEED [SEED ...]
# builds the testbench at the collector count given and runs the workload once for each simulator seed
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tests/sizing/bench_build.sh"
collectors=${1:?collector count}
shift
if (( $# == 0 )); then
  echo "workload: no seed given" >&2
  exit 2
fi
work=$root/build/sizing/c$collectors
mkdir -p "$work"

build_bench "$collectors" "$root/rtl" "$work"

# runs
cd "$root"
for seed in "$@"; do
  log=$work/workload_seed$seed.log
  "$work/obj/bench" +verilator+seed+$seed +test=workload +period_ns=1 > "$log" 2>&1 || true
  figures=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ' ')
  verdict=$(grep -o 'BENCH [A-Z]*' "$log" | tail -1 || true)
  echo "collectors $collectors seed $seed ${figures:-no figures }${verdict:-no verdict}"
done
