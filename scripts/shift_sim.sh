#!/usr/bin/env bash
# Scan shift simulation of cqi_top

set -uo pipefail
cd "$(dirname "$0")/.."

stage=6_final
seed=1
plusargs=()
out_dir=
slice_netlist=
top_netlist=
slice_chains=build/flow/cqi_slice/scan_chains.tsv
top_chains=build/flow/cqi_top/scan_chains.tsv
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2 ;;
    --seed) seed=$2 ;;
    --plusarg) plusargs+=("+$2") ;;
    --out) out_dir=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --slice-chains) slice_chains=$2 ;;
    --top-chains) top_chains=$2 ;;
    *) echo "usage: $0 [--stage STAGE] [--seed N] [--plusarg ARG] [--out DIR] [--slice-netlist FILE] [--top-netlist FILE]" \
         "[--slice-chains FILE] [--top-chains FILE]"; exit 2 ;;
  esac
  shift 2
done
slice_netlist=${slice_netlist:-build/shift_sim/cqi_slice_$stage.v}
top_netlist=${top_netlist:-build/shift_sim/cqi_top_$stage.v}
out_dir=${out_dir:-build/shift_sim/run_$stage}

fail() {
  echo "shift_sim: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -x /usr/bin/time ] || fail "/usr/bin/time not found"
for file in "$slice_netlist" "$top_netlist" "$slice_chains" "$top_chains"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
echo "shift_sim: slice $slice_netlist, top $top_netlist"
echo "shift_sim: chains $slice_chains, $top_chains"

# Write the chain set-up of the testbench
python3 tb/scan/chain_table.py --slice-chains "$slice_chains" --top-chains "$top_chains" \
  --slice-netlist "$slice_netlist" --top-netlist "$top_netlist" --output "$out_dir/scan_setup.svh" || fail "chain tables unusable"

# Write the cell models from the slow corner's Liberty
# The function of a cell is the same at every corner, so one corner's files are enough.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
      [ -f "$file" ] || fail "no $group $vt Liberty in $lib_dir"
      libraries+=(--library "$file")
    done
  done
done
models=(tb/models/*.sv)
python3 tb/scan/cell_models.py --netlist "$slice_netlist" --netlist "$top_netlist" "${libraries[@]}" \
  $(printf -- '--modeled %s ' "${models[@]}") --output "$out_dir/cells.v" || fail "no model for a cell"

# Build
echo "shift_sim: building with iverilog, log $out_dir/build.log"
/usr/bin/time -f "build: %e s, %M kB" -o "$out_dir/build_time.txt" \
  iverilog -g2012 -s shift_tb -I "$out_dir" -o "$out_dir/shift_sim.vvp" \
  tb/scan/shift_tb.sv tb/scan/lockup_monitor.sv "$top_netlist" "$slice_netlist" "$out_dir/cells.v" "${models[@]}" \
  > "$out_dir/build.log" 2>&1
status=$?
cat "$out_dir/build_time.txt"
[ $status -eq 0 ] || { grep -i error "$out_dir/build.log" | head -20; fail "iverilog build failed, see $out_dir/build.log"; }

# Run
echo "shift_sim: running, log $out_dir/run.log"
/usr/bin/time -f "run: %e s, %M kB" -o "$out_dir/run_time.txt" \
  vvp -n "$out_dir/shift_sim.vvp" +seed="$seed" "${plusargs[@]}" 2>&1 | tee "$out_dir/run.log"
status=${PIPESTATUS[0]}
cat "$out_dir/run_time.txt"

# Drop the compiled image, about 500 MB
rm -f "$out_dir/shift_sim.vvp"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "^shift_sim: PASS" "$out_dir/run.log" || fail "no PASS line in $out_dir/run.log"
