#!/bin/sh
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 FLOORPLAN_ODB FINAL_ODB [SPEF_DIR]" >&2
  exit 2
fi
floorplan=$1
final=$2
spef_dir=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${OUT:-$root/build/targets}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# liberty of each corner, as the flow lists it
libs() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$out/flow" "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}
slow_libs=$(libs SLOW_LIB_FILES)
fast_libs=$(libs FAST_LIB_FILES)
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  echo "ERROR the flow's configuration gives no SLOW_LIB_FILES or FAST_LIB_FILES" >&2
  exit 2
fi

# parasitics of each corner
# A folder with one file for each corner is matched by name (SS.spef and FF.spef, as sign-off writes them); a
# folder with a single file serves both corners, since ASAP7 has one set of extraction rules.
spef() {
  [ -n "$spef_dir" ] || return 0
  found=$(ls "$spef_dir"/*.spef 2>/dev/null | grep -iE "/[^/]*($1)[^/]*\.spef$" | head -n 1)
  if [ -z "$found" ] && [ "$(ls "$spef_dir"/*.spef 2>/dev/null | wc -l)" -eq 1 ]; then
    found=$(ls "$spef_dir"/*.spef)
  fi
  echo "${found:-missing}"
}
slow_spef=$(spef "ss|slow|wc")
fast_spef=$(spef "ff|fast|bc")
if [ "$slow_spef" = missing ] || [ "$fast_spef" = missing ]; then
  echo "ERROR no parasitics for each corner in $spef_dir" >&2
  exit 2
fi

failed=""
run() {
  name=$1
  shift
  echo "== $name"
  "$@" >"$out/$name.log" 2>&1
  status=$?
  grep -v -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' -e '^Components of this program' \
    -e '^\[INFO ORD-0030\]' -e '^\[WARNING ORD-0039\]' "$out/$name.log"
  if [ $status -ne 0 ]; then
    echo "$name exited with status $status"
    failed="$failed $name"
  fi
}

run utilization openroad -python -threads 2 -exit "$here/utilization.py" "$floorplan" "$final"
run slvt_share openroad -python -threads 2 -exit "$here/slvt_share.py" "$final"
run pin_order openroad -python -threads 2 -exit "$here/pin_order.py" "$final"
run clock_slow env ODB="$final" CORNER=slow LIB_FILES="$slow_libs" SPEF="$slow_spef" OUT="$out" \
  openroad -no_init -threads 2 -exit "$here/clock_report.tcl"
run clock_fast env ODB="$final" CORNER=fast LIB_FILES="$fast_libs" SPEF="$fast_spef" OUT="$out" \
  openroad -no_init -threads 2 -exit "$here/clock_report.tcl"
run clock_groups_slow env ODB="$final" CORNER=slow LIB_FILES="$slow_libs" SPEF="$slow_spef" OUT="$out" \
  openroad -no_init -threads 2 -exit "$here/clock_groups.tcl"
run clock_groups_fast env ODB="$final" CORNER=fast LIB_FILES="$fast_libs" SPEF="$fast_spef" OUT="$out" \
  openroad -no_init -threads 2 -exit "$here/clock_groups.tcl"
run read_slack env ODB="$final" CORNER=slow LIB_FILES="$slow_libs" SPEF="$slow_spef" \
  openroad -no_init -threads 2 -exit "$here/read_slack.tcl"

if [ -n "$failed" ]; then
  echo "TARGETS FAIL:$failed"
  exit 1
fi
echo "TARGETS PASS"
