#!/usr/bin/env python3
"""Simulation models of the standard cells that a netlist uses"""

import argparse
import gzip
import pathlib
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
GROUP = re.compile(r"^\s*(pin|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|enable|data_in)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
EXPRESSION = re.compile(r"^[\w\s!*+^()&|]+$")


def read_cells(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = None
    group = None
    depth = 0
    with opener(path, "rt") as library:
        for line in library:
            if depth == 1:
                match = CELL.match(line)
                if match and match.group(1) in wanted:
                    cell = {"pins": {}, "state": None}
                    cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "pin":
                        group = cell["pins"].setdefault(name, {})
                    else:
                        group = {"kind": kind, "variables": [part.strip() for part in name.split(",")]}
                        cell["state"] = group
            elif cell is not None and depth == 3 and group is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None
    return cells


def verilog(expression, cell):
    if not EXPRESSION.match(expression):
        sys.exit(f"cell_models: cannot translate '{expression}' of {cell}")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    if re.search(r"\w\s+\w|\)\s*\(|\w\s*\(|\)\s*\w", expression):
        sys.exit(f"cell_models: implicit AND in '{expression}' of {cell}")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Keep one state variable and derive its complement
    state = cell["state"]
    if state is not None:
        kind = state["kind"]
        variable, complement = state["variables"]
        lines.append(f"  reg {variable};")
        if any(complement in re.findall(r"\w+", pins[pin].get("function", "")) for pin in outputs):
            lines.append(f"  wire {complement} = ~{variable};")
        if kind == "ff":
            clock = state["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!').strip()})")
            lines.append(f"    {variable} <= {verilog(state['next_state'], name)};")
        elif kind == "latch":
            lines.append("  always @*")
            lines.append(f"    if ({verilog(state['enable'], name)})")
            lines.append(f"      {variable} = {verilog(state['data_in'], name)};")
        else:
            sys.exit(f"cell_models: {name} has a {kind}, which needs a model of its own")

    for pin in outputs:
        if "function" not in pins[pin]:
            sys.exit(f"cell_models: output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {verilog(pins[pin]['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--modeled", action="append", default=[], help="modules defined elsewhere")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Collect the masters that the netlists instantiate
    defined = set()
    used = set()
    for path in arguments.netlist:
        text = pathlib.Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used.update(match.group(1) for match in INSTANCE.finditer(text)
                    if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"))
    for path in arguments.modeled:
        defined.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    wanted = used - defined

    cells = {}
    for path in arguments.library:
        cells.update(read_cells(pathlib.Path(path), wanted))
    missing = sorted(wanted - cells.keys())
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")

    models = [model(name, cells[name]) for name in sorted(wanted)]
    pathlib.Path(arguments.output).write_text("// Cell models from Liberty\n\n" + "\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
