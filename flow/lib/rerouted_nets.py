#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one block.

usage: rerouted_nets.py START.def FINAL.def

Each net of the NETS section is compared as a whole (its pins and its routed wires, as the DEF
writes them). Prints the counts of nets in each file, of nets in both whose text differs, of nets
only in FINAL and only in START, then the differing nets by name. Both DEFs must come from the
same writer, or every net differs. It fails when a file holds no NETS section.
"""

import sys


def nets(path):
    found = {}
    inside = seen = False
    name = None
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = seen = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name, text = stripped.split()[1], [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name:
                found[name] = " ".join(text)
                name = None
    if not seen:
        sys.exit(f"rerouted_nets: cannot run: no NETS section in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, final = nets(sys.argv[1]), nets(sys.argv[2])
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    print(f"nets: {len(start)} in start, {len(final)} in final; {len(changed)} rerouted, "
          f"{len(added)} added, {len(removed)} removed")
    for name in changed:
        print(f"rerouted {name}")


if __name__ == "__main__":
    main()
