#!/usr/bin/env python3
"""Chain set-up of the shift testbench"""

import argparse
import csv
import pathlib
import re
import sys

SLICES = 8
CHAINS = 6
LOCKUP = "DLLx1_ASAP7_75t_R"
SRAM = re.compile(r"^\s*(fakeram\w*?_(\d+)x\d+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_chains(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "position", "instance", "master", "clock_root"}:
        sys.exit(f"chain_table: {path} lacks the header chain, position, instance, master, clock_root")
    chains = {chain: [] for chain in range(CHAINS)}
    for row in rows:
        chain = int(row["chain"])
        if chain not in chains:
            sys.exit(f"chain_table: {path} has chain {chain}")
        chains[chain].append(row)
    for chain, stages in chains.items():
        stages.sort(key=lambda row: int(row["position"]))
        positions = [int(row["position"]) for row in stages]
        if positions != list(range(len(stages))):
            sys.exit(f"chain_table: positions of chain {chain} in {path} are not 0 to {len(stages) - 1}")
        for row in stages:
            if row["master"] != LOCKUP and not row["master"].startswith("SDFH"):
                sys.exit(f"chain_table: {row['instance']} in {path} is a {row['master']}")
    return chains


# The database escapes brackets in instance names, and write_verilog drops those escapes
def escaped(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Count the drivers of each scan_out bit
# A scan_out net left on its old tie buffer keeps the port's name, so write_verilog connects that
# buffer to the port as well and the bit has two drivers.
def check_drivers(path, bits):
    text = pathlib.Path(path).read_text()
    faults = 0
    for bit in bits:
        name = re.escape(f"scan_out[{bit}]")
        drivers = len(re.findall(r"\.(?:Y|Q|QN|L|H)\(\s*" + name + r"\s*\)", text))
        drivers += len(re.findall(r"^\s*assign\s+" + name + r"\s*=", text, re.M))
        if drivers != 1:
            print(f"chain_table: scan_out[{bit}] in {path} has {drivers} drivers")
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    faults = check_drivers(arguments.slice_netlist, range(CHAINS))
    faults += check_drivers(arguments.top_netlist, range(SLICES * CHAINS, (SLICES + 1) * CHAINS))
    if faults:
        sys.exit(f"chain_table: {faults} scan_out bits without exactly one driver")

    slice_chains = read_chains(arguments.slice_chains)
    top_chains = read_chains(arguments.top_chains)

    # Order the block's chains as its scan_in bits
    block = []
    for index in range(SLICES):
        for chain in range(CHAINS):
            block.append((f"u_slice_{index}.", slice_chains[chain]))
    for chain in range(CHAINS):
        block.append(("", top_chains[chain]))

    lines = ["// Chains of cqi_top", "", "task automatic set_chains;"]
    for bit, (_, stages) in enumerate(block):
        flops = sum(row["master"] != LOCKUP for row in stages)
        lockups = len(stages) - flops
        lines.append(f"  chain_length[{bit}] = {flops};")
        lines.append(f"  chain_lockups[{bit}] = {lockups};")
    lines.append("endtask")

    # Watch every lockup latch
    lockups = [(scope, row["instance"]) for scope, stages in block for row in stages if row["master"] == LOCKUP]
    lines.append("")
    for number, (scope, instance) in enumerate(lockups):
        path = f"dut.{scope}{escaped(instance)}"
        lines.append(f"lockup_monitor #(.NAME(\"{scope}{instance.replace(chr(92), '')}\")) lockup_{number} "
                     f"(.clock({path}.CLK), .d({path}.D), .q({path}.Q));")
    lines.append(f"localparam int LOCKUPS = {len(lockups)};")
    lines.append("task automatic count_lockups(output int held, output int faults);")
    lines.append("  held = 0;")
    lines.append("  faults = 0;")
    for number in range(len(lockups)):
        lines.append(f"  held += lockup_{number}.held;")
        lines.append(f"  faults += lockup_{number}.faults;")
    lines.append("endtask")

    # Preload the slice SRAMs
    srams = SRAM.findall(pathlib.Path(arguments.slice_netlist).read_text())
    if not srams:
        sys.exit(f"chain_table: no SRAM found in {arguments.slice_netlist}")
    lines += ["", "task automatic preload_srams;"]
    for index in range(SLICES):
        for master, words, instance in srams:
            path = f"dut.u_slice_{index}.{instance.strip()} "
            lines.append(f"  for (int word = 0; word < {words}; word++)")
            lines.append(f"    {path}.mem[word] = '0;")
            lines.append(f"  force {path}.rd_out = '0;")
            lines.append(f"  release {path}.rd_out;")
    lines.append("endtask")

    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    longest = max(sum(row["master"] != LOCKUP for row in stages) for _, stages in block)
    print(f"chain_table: 54 chains, longest {longest} flops, {len(lockups)} lockup latches, "
          f"{len(srams) * SLICES} SRAMs, written to {arguments.output}")


if __name__ == "__main__":
    main()
