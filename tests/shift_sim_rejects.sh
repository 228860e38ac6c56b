#!/usr/bin/env bash
# Shift simulation on a broken chain
#
# Passes only when scripts/shift_sim.sh fails on a copy of the slice netlist in which one stage of
# slice chain 2 is bypassed, finds that chain one stage short in all eight slices with every other
# chain intact, and passes the unchanged netlists.

set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-6_final}
slice_netlist=build/shift_sim/cqi_slice_$stage.v
top_netlist=build/shift_sim/cqi_top_$stage.v
slice_chains=build/flow/cqi_slice/scan_chains.tsv
test_dir=build/shift_sim/tests
broken_netlist=$test_dir/cqi_slice_broken.v
chain=2
position=100
rm -rf "$test_dir"
mkdir -p "$test_dir"

# Connect the SI of one stage to the output of the stage two before it
echo "Bypassing stage $((position - 1)) of slice chain $chain in $broken_netlist"
python3 - "$slice_netlist" "$slice_chains" "$broken_netlist" $chain $position <<'EOF' || exit 1
import csv
import re
import sys

source, table, target, chain, position = sys.argv[1:4] + [int(value) for value in sys.argv[4:]]
stages = {int(row["position"]): row for row in csv.DictReader(open(table), delimiter="\t")
          if int(row["chain"]) == chain}
text = open(source).read()


def instance(name):
    name = name.replace("\\", "")
    escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    match = re.search(r"^ \w+ " + re.escape(escaped) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: instance {name} not found in {source}")
    return match


for offset in (0, 1, 2):
    if not stages[position - offset]["master"].startswith("SDFH"):
        sys.exit(f"FAIL: stage {position - offset} of chain {chain} is not a scan flop")
earlier = instance(stages[position - 2]["instance"])
output_net = re.search(r"\.QN\(\s*(\\\S+ |[^\s()]+)\s*\)", earlier.group(1)).group(1)
later = instance(stages[position]["instance"])
rewired, count = re.subn(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)", lambda _: f".SI({output_net})", later.group(0))
if count != 1:
    sys.exit(f"FAIL: no SI pin on {stages[position]['instance']}")
open(target, "w").write(text[:later.start()] + rewired + text[later.end():])
later_name = stages[position]["instance"].replace("\\", "")
earlier_name = stages[position - 2]["instance"].replace("\\", "")
print(f"  {later_name} SI now on {output_net.strip()}, the output of {earlier_name}")
EOF

# Run the broken and the intact netlists side by side, one thread each
echo "Simulating the broken netlist, log $test_dir/broken.log"
scripts/shift_sim.sh --stage "$stage" --slice-netlist "$broken_netlist" --top-netlist "$top_netlist" \
  --out "$test_dir/broken" > "$test_dir/broken.log" 2>&1 &
broken_pid=$!
echo "Simulating the intact netlists, log $test_dir/intact.log"
scripts/shift_sim.sh --stage "$stage" --out "$test_dir/intact" > "$test_dir/intact.log" 2>&1 &
intact_pid=$!
wait $broken_pid
broken_status=$?
wait $intact_pid
intact_status=$?

# Expect exactly the bits of slice chain 2 to fail, each found one stage short
failures=0
if [ $broken_status -eq 0 ]; then
  echo "FAIL: the simulation passed the broken netlist, see $test_dir/broken.log"
  failures=$((failures + 1))
fi
expected=$(for slice in 0 1 2 3 4 5 6 7; do echo $((slice * 6 + chain)); done | sort -n | tr '\n' ' ')
failed=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ {print $1}' "$test_dir/broken.log" | sort -n | tr '\n' ' ')
if [ "$failed" != "$expected" ]; then
  echo "FAIL: chains [$failed] failed on the broken netlist, expected [$expected]"
  failures=$((failures + 1))
fi
length=$(awk -v bit=$chain '$1 == bit && $2 == "slice" {print $5}' "$test_dir/broken.log")
found=$(awk -v bit=$chain '$1 == bit && $2 == "slice" {print $7}' "$test_dir/broken.log")
if [ -z "$length" ] || [ "$found" != "$((length - 1))" ]; then
  echo "FAIL: the marker of chain $chain left after [$found] shifts, expected one less than [$length]"
  failures=$((failures + 1))
fi
grep "^ *$chain \|^shift_sim:" "$test_dir/broken.log" | sed 's/^/  broken: /'
if [ $intact_status -ne 0 ]; then
  echo "FAIL: the simulation failed the intact netlists, see $test_dir/intact.log"
  failures=$((failures + 1))
fi
grep "^shift_sim: PASS\|^shift_sim: FAIL" "$test_dir/intact.log" | sed 's/^/  intact: /'

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "shift_sim_rejects: broken chain rejected, intact netlists pass"
