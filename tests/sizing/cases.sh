#!/usr/bin/env bash
# usage: tests/sizing/cases.sh [-r RTL_DIRECTORY] [-w WORK_DIRECTORY] COLLECTORS CASE [CASE ...]
# builds the testbench at the collector count given, from rtl/ or from the directory given, and runs each case once
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tests/sizing/bench_build.sh"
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

build_bench "$collectors" "$directory" "$work"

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
