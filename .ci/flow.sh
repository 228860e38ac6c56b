#!/usr/bin/env bash
# Flow checks for continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

slice=build/flow/cqi_slice
top=build/flow/cqi_top
misses=()

# Record a miss and go on, so that one run shows every fault
miss() {
  echo "MISS: $1"
  misses+=("$1")
}

echo "== Slice flow through placement"
if ! make --no-print-directory timing-slice; then
  miss "slice flow stopped (an illegal macro or an unconnected supply stops it; see $slice/logs)"
fi

echo "== Slice constraints"
timing=$slice/reports/4_place_timing.txt
if [ -f "$timing" ]; then
  unconstrained=$(awk '$1 == "unconstrained" {print $2}' "$timing")
  echo "unconstrained endpoints: ${unconstrained:-unknown}"
  [ "${unconstrained:-1}" = 0 ] || miss "slice has ${unconstrained:-an unknown number of} unconstrained endpoints ($slice/reports/4_place_check_setup.rpt)"
else
  miss "no timing summary at $timing"
fi
for log in "$slice/logs/4_place.log" "$slice/logs/4_timing.log"; do
  if [ ! -f "$log" ]; then
    miss "no log at $log"
  elif grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no match)" "$log"; then
    miss "a slice constraint matches nothing ($log)"
  else
    echo "every constraint matched an object in $log"
  fi
done

echo "== Slice floorplan and scan check"
make --no-print-directory check-floorplan-slice || miss "slice floorplan check"
make --no-print-directory test-check-floorplan || miss "floorplan check accepted a broken slice"
make --no-print-directory check-chains CHAIN_STAGE=4_place CHAIN_LEVELS=cqi_slice || miss "slice scan chains"

echo "== Early sign-off"
signoff run signoff/cqi_slice.toml --early "$slice/4_place.odb" || miss "early sign-off of cqi_slice"
# Judge the top against the views of the placed slice, the only ones that CI builds
if make --no-print-directory synth-top abstract-slice; then
  signoff run signoff/cqi_top.toml --early "$top/1_2_yosys.v" -D slice_views="$slice/views_placed" \
    || miss "early sign-off of cqi_top"
else
  miss "top synthesis or the slice's placed views"
fi

if [ ${#misses[@]} -ne 0 ]; then
  echo "flow checks: ${#misses[@]} missed"
  printf '  %s\n' "${misses[@]}"
  exit 1
fi
echo "flow checks: all passed"
