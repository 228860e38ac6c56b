#!/usr/bin/env python3
# Power-free SRAM Liberty copies

import re
import sys
from pathlib import Path

POWER_GROUP = re.compile(r"^[ \t]*(internal_power|leakage_power)\s*\([^)]*\)\s*\{", re.M)
CELL_LEAKAGE = re.compile(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", re.M)


def strip_groups(text):
    kept = []
    start = 0
    removed = 0
    while match := POWER_GROUP.search(text, start):
        kept.append(text[start:match.start()])
        depth = 1
        position = match.end()
        while depth:
            if position == len(text):
                sys.exit(f"power_libs: unbalanced braces after {match[1]} at offset {match.start()}")
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        start = position + len(re.match(r"[ \t]*\n?", text[position:])[0])
        removed += 1
    kept.append(text[start:])
    return "".join(kept), removed


# Drop the power groups
source, target = (Path(name) for name in sys.argv[1:3])
text, groups = strip_groups(source.read_text())
text, leakages = CELL_LEAKAGE.subn("", text)

# Refuse a copy that still holds power or lost a timing group
if re.search(r"\b(internal_power|leakage_power)\s*\(|\bcell_leakage_power\s*:", text):
    sys.exit(f"power_libs: {target} still holds power groups")
arcs = [len(re.findall(r"\btiming\s*\(", body)) for body in (source.read_text(), text)]
if arcs[0] != arcs[1] or groups == 0:
    sys.exit(f"power_libs: {source.name} gave {arcs[1]} of {arcs[0]} timing groups after removing {groups} power groups")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"power_libs: {target}: {groups} power groups and {leakages} cell leakage removed, {arcs[1]} timing groups kept")
