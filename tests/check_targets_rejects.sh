#!/usr/bin/env bash
# Target checks on broken inputs
#
# Passes only when scripts/check_vt_share.tcl, check_hold_buffers.tcl and check_outline.tcl each
# reject a slice broken for the figure that it measures.

set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
placed=${1:-$flow_dir/cqi_slice/4_place.odb}
floorplan=${2:-$flow_dir/cqi_slice/2_floorplan.odb}
top=${3:-$flow_dir/cqi_top/4_place.odb}
bad_dir=build/own_checks/tests/check_targets
mkdir -p "$bad_dir"
rm -f "$bad_dir"/*.odb "$bad_dir"/*.log
for file in "$placed" "$floorplan" "$top"; do
  [ -f "$file" ] || { echo "FAIL: no database at $file"; exit 1; }
done

failures=0
expect_miss() {
  local case=$1 good=$2 script=$3 variable=$4 item=$5
  echo "Writing $case from $good"
  if ! GOOD_ODB=$good BAD_ODB=$bad_dir/$case.odb BREAK=$case \
    openroad -no_init -exit -threads 1 tests/cases/break_targets.tcl > "$bad_dir/$case.break.log" 2>&1 \
    || [ ! -f "$bad_dir/$case.odb" ]; then
    echo "FAIL: could not write $case"
    failures=$((failures + 1))
    return
  fi
  grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" "$bad_dir/$case.break.log" | sed 's/^/  /'
  echo "Checking $case with $script, expecting a miss on $item"
  env SLICE_FLOORPLAN_ODB="$floorplan" SLICE_ODB="$placed" TOP_ODB="$top" "$variable=$bad_dir/$case.odb" \
    openroad -no_init -exit -threads 1 "$script" > "$bad_dir/$case.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL: $script passed $case"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL $item" "$bad_dir/$case.log"; then
    echo "FAIL: $script stopped on $case without a miss on $item (exit $status)"
    failures=$((failures + 1))
  else
    grep "^FAIL" "$bad_dir/$case.log" | sed 's/^/  /'
    echo "ok: $case rejected"
  fi
}

expect_miss slvt "$placed" scripts/check_vt_share.tcl SLICE_ODB slice
expect_miss hold_buffers "$placed" scripts/check_hold_buffers.tcl SLICE_ODB slice
expect_miss named_delays "$placed" scripts/check_hold_buffers.tcl SLICE_ODB slice
expect_miss narrow_core "$floorplan" scripts/check_outline.tcl SLICE_FLOORPLAN_ODB "slice utilization"

if [ $failures -ne 0 ]; then
  echo "check_targets_rejects: $failures cases not rejected"
  exit 1
fi
echo "check_targets_rejects: every broken case rejected"
