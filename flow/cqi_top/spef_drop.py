#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a reader keeps other parasitics for them.

spef_drop.py IN.spef NETS.txt OUT.spef
NETS.txt holds one database net name a line. Names are compared without SPEF escapes. The script
fails when a listed net is not in the SPEF, so that a misspelt name is not silently kept.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, listing, target = sys.argv[1:4]
    wanted = {plain(line.strip()) for line in open(listing) if line.strip()}
    names = {}
    dropped = set()
    with open(source) as spef, open(target + ".tmp", "w") as out:
        section = None
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(maxsplit=1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = plain(parts[1].strip())
                else:
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit("spef_drop.py: %d listed nets not in %s, e.g. %s" % (len(missing), source, sorted(missing)[0]))
    import os
    os.replace(target + ".tmp", target)
    print("spef_drop.py: dropped %d nets" % len(dropped))


if __name__ == "__main__":
    main()
