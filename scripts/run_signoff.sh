#!/usr/bin/env bash
# Whole sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
log_dir=build/own_checks/signoff
mkdir -p "$log_dir"
results=()
failed=0

# Run one step, log it and go on whatever its result
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "== $name ($*), log $log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=pass
  if [ $status -ne 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
    tail -n 5 "$log" | sed 's/^/   /'
  fi
  results+=("$(printf '%-4s  %-18s %6d s  %s' "$verdict" "$name" $((SECONDS - start)) "$log")")
  echo "-- $name: $verdict ($((SECONDS - start)) s)"
}

# Build every level to GDS
step gds-slice make --no-print-directory gds-slice
step final-views-slice make --no-print-directory final-views-slice
step gds-top make --no-print-directory gds-top

# Run the sign-off command on each level, in the functional and the shift workload
# The top's power counts each slice copy with the slice's run of the same workload.
step power-libs make --no-print-directory power-libs
step check-bump-sources make --no-print-directory check-bump-sources
step signoff-slice signoff run signoff/cqi_slice.toml --out build/signoff/cqi_slice -j "$jobs"
step signoff-slice-shift signoff run signoff/cqi_slice.toml -D variant=shift \
  --out build/signoff/cqi_slice_shift -j "$jobs"
step signoff-top signoff run signoff/cqi_top.toml --out build/signoff/cqi_top -j "$jobs"
step signoff-top-shift signoff run signoff/cqi_top.toml -D variant=shift \
  -D slice_run=build/signoff/cqi_slice_shift --out build/signoff/cqi_top_shift -j "$jobs"

# Run the project's own checks
step check-targets make --no-print-directory check-targets
step check-chains make --no-print-directory check-chains
step check-clock-tree make --no-print-directory check-clock-tree
step flat-timing make --no-print-directory flat-timing
step reset-xcheck make --no-print-directory reset-xcheck
step shift-sim make --no-print-directory shift-sim

echo "== Summary"
printf '%s\n' "${results[@]}"
for name in signoff-slice signoff-slice-shift signoff-top signoff-top-shift; do
  verdict=$(grep -h "^SIGNOFF " "$log_dir/$name.log" 2>/dev/null | tail -n 1)
  echo "$name: ${verdict:-no verdict}"
done
if [ $failed -ne 0 ]; then
  echo "signoff: $failed of ${#results[@]} steps failed"
  exit 1
fi
echo "signoff: every step passed"
