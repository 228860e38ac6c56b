#!/usr/bin/env bash
# Project checks for continuous integration

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "-- ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run signoff into its own folder
run_signoff() {
  local out=$1
  shift
  signoff run "$@" --out "${out}" -j 8
}

check "reference cases" python3 model/check_cases.py
check "unit tests of the top" sh tb/unit/run.sh
check "unit tests of the slice back end" sh tb/unit/slice_backend.sh
check "four-state reset simulation" bash scripts/reset_xcheck.sh
check "four-state check rejects a lost reset" bash tests/reset_xcheck_rejects.sh
check "stage stamps" bash tests/stage_stamps.sh
check "SRAM Liberty copies for power" make --no-print-directory power-libs
check "cqi_slice lock, design, bench" run_signoff build/signoff/ci_slice_function signoff/cqi_slice.toml --only lock,design,bench
check "cqi_top lock, design, bench, mutants, coverage" run_signoff build/signoff/ci_top_function signoff/cqi_top.toml --only lock,design,bench,mutants,coverage
check "flow of cqi_slice through placement, early sign-off" bash .ci/flow.sh

for failure in "${failures[@]}"; do
  echo "failed: ${failure}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
