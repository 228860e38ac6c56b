#!/usr/bin/env bash
# Whole sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

# Let each step's make pick the slice views again
# make signoff exports the values that it read on starting, and on an empty build folder those
# name the placed slice's views, which would then reach the top's floorplan.
unset SLICE_VIEWS

# Pin the threads of the stages that the Makefile leaves free
# FLOW_THREADS arrives set to the Makefile's default, so the thread count has a name of its own.
# The slice's sign-off runs share the machine with the top's flow, so they take one job each, and
# the top's two runs take TOP_JOBS each next to the own checks.
export FLOW_THREADS=${SIGNOFF_THREADS:-12}
slice_jobs=${SLICE_JOBS:-1}
top_jobs=${TOP_JOBS:-6}
log_dir=build/own_checks/signoff
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
order=()
begin=$SECONDS

# Run one step, log it and go on whatever its result
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "== $name ($*), log $log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?

  # Pass a sign-off run only on SIGNOFF PASS
  # signoff run exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL too, which are not signed off.
  local last=
  if [ "$1" = signoff ]; then
    last=$(grep "^SIGNOFF " "$log" | tail -n 1)
    case $last in
      "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
      *) [ $status -ne 0 ] || status=1 ;;
    esac
    last="  ${last:-no SIGNOFF line}"
  fi

  local verdict=pass
  if [ $status -ne 0 ]; then
    verdict=FAIL
    tail -n 5 "$log" | sed "s/^/   $name: /"
  fi
  printf '%-4s  %-20s %6d s  %s%s\n' "$verdict" "$name" $((SECONDS - start)) "$log" "$last" \
    > "$log_dir/$name.result"
  echo "-- $name: $verdict ($((SECONDS - start)) s, $((SECONDS - begin)) s in all)"
}

# Build the slice to GDS and write its views
order+=(gds-slice final-views-slice)
step gds-slice make --no-print-directory gds-slice
step final-views-slice make --no-print-directory final-views-slice

# Build the top while the slice is signed off in both workloads
order+=(gds-top power-libs signoff-slice signoff-slice-shift)
step gds-top make --no-print-directory gds-top &
{
  step power-libs make --no-print-directory power-libs
  step signoff-slice signoff run signoff/cqi_slice.toml --out build/signoff/cqi_slice -j "$slice_jobs" &
  step signoff-slice-shift signoff run signoff/cqi_slice.toml -D variant=shift \
    --out build/signoff/cqi_slice_shift -j "$slice_jobs" &
  wait
} &
wait

# Sign off the top in both workloads next to the own checks
# The top's power counts each slice copy with the slice's run of the same workload.
order+=(check-bump-sources signoff-top signoff-top-shift)
order+=(check-targets check-chains check-clock-tree flat-timing reset-xcheck shift-sim)
step check-bump-sources make --no-print-directory check-bump-sources
step signoff-top signoff run signoff/cqi_top.toml --out build/signoff/cqi_top -j "$top_jobs" &
step signoff-top-shift signoff run signoff/cqi_top.toml -D variant=shift \
  -D slice_run=build/signoff/cqi_slice_shift --out build/signoff/cqi_top_shift -j "$top_jobs" &
{
  step check-targets make --no-print-directory check-targets
  step check-chains make --no-print-directory check-chains
  step check-clock-tree make --no-print-directory check-clock-tree
  step flat-timing make --no-print-directory flat-timing
  step reset-xcheck make --no-print-directory reset-xcheck
  step shift-sim make --no-print-directory shift-sim
} &
wait

# Sum up, counting a step without a result as failed
echo "== Summary ($((SECONDS - begin)) s)"
failed=0
for name in "${order[@]}"; do
  if [ -f "$log_dir/$name.result" ]; then
    cat "$log_dir/$name.result"
    grep -q '^pass' "$log_dir/$name.result" || failed=$((failed + 1))
  else
    echo "FAIL  $name: no result"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "signoff: $failed of ${#order[@]} steps failed"
  exit 1
fi
echo "signoff: every step passed"
