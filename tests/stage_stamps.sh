#!/usr/bin/env bash
# Stage stamp cases

set -u
cd "$(dirname "$0")/.."
stage=$(realpath "${1:-flow/scripts/stage.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"

failed=0
runs=0

# Run the stage once: it counts its runs in runs.txt
run_stage() {
  "$stage" stage.stamp -o out.txt design.v parasitics.spef -- \
    sh -c 'echo run >> runs.txt; cp design.v out.txt' > log.txt 2>&1
}

# Compare the number of runs with the expected one
expect_runs() {
  local case=$1 expected=$2 seen=0
  [ -f runs.txt ] && seen=$(wc -l < runs.txt)
  if [ "$seen" = "$expected" ]; then
    echo "pass  $case"
  else
    echo "FAIL  $case: $seen runs, expected $expected"
    sed 's/^/      /' log.txt
    failed=$((failed + 1))
  fi
}

# Hash the inputs as stamps of the earlier form did
earlier_hash() {
  {
    printf '%s\n' "sh -c echo run >> runs.txt; cp design.v out.txt"
    openroad -version 2>/dev/null | head -1
    yosys -V 2>/dev/null
    for input in design.v parasitics.spef; do
      printf '%s ' "$input"
      sha256sum < "$input"
    done
  } | sha256sum | cut -d' ' -f1
}

echo "module top; endmodule" > design.v
printf '*SPEF "ieee 1481-1999"\n*DATE "10:00:00 Monday"\n*R_UNIT 1 KOHM\n' > parasitics.spef

echo "== stage stamps, $stage"
run_stage
expect_runs "first call runs" 1

run_stage
expect_runs "unchanged inputs keep the stage" 1

# Write the SPEF again with another date
sed -i 's/10:00:00 Monday/11:30:00 Tuesday/' parasitics.spef
run_stage
expect_runs "a new SPEF date alone keeps the stage" 1

sed -i 's/1 KOHM/1 OHM/' parasitics.spef
run_stage
expect_runs "changed SPEF content runs the stage" 2

STAGE_THREADS=6 run_stage
expect_runs "a thread pin runs the stage" 3
STAGE_THREADS=6 run_stage
expect_runs "the same pin keeps the stage" 3
STAGE_THREADS=7 run_stage
expect_runs "another pin runs the stage" 4

# Write a stamp of the earlier form, as builds before the dateless hash hold
earlier_hash > stage.stamp
run_stage
expect_runs "a stamp of the earlier form keeps the stage" 4
if [ "$(cat stage.stamp)" = "$(earlier_hash)" ]; then
  echo "FAIL  the stamp of the earlier form was not written again"
  failed=$((failed + 1))
fi
run_stage
expect_runs "the stamp written again keeps the stage" 4

echo "module top(input a); endmodule" > design.v
STAGE_DRY_RUN=1 run_stage
expect_runs "a dry run runs nothing" 4
grep -q "would run" log.txt || { echo "FAIL  the dry run did not say that the stage would run"; failed=$((failed + 1)); }

rm out.txt
run_stage
expect_runs "a missing output runs the stage" 5

# Fail the command: the stamp must be gone
echo "module top(input b); endmodule" > design.v
if "$stage" stage.stamp -o out.txt design.v parasitics.spef -- false > log.txt 2>&1; then
  echo "FAIL  a failing command passed"
  failed=$((failed + 1))
elif [ -f stage.stamp ]; then
  echo "FAIL  a failing command left a stamp"
  failed=$((failed + 1))
else
  echo "pass  a failing command leaves no stamp"
fi

if "$stage" stage.stamp -o out.txt missing.v -- true > log.txt 2>&1; then
  echo "FAIL  a missing input passed"
  failed=$((failed + 1))
else
  echo "pass  a missing input stops the stage"
fi

echo "stage stamps: $failed failed"
[ "$failed" -eq 0 ]
