#!/usr/bin/env python3
"""Largest change of each pin's timing tables between two Liberty views of one block.

usage: view_changes.py OLD.lib NEW.lib [--top N] [--skip REGEX]

Tables are matched by pin, related pin, timing type and table name, and compared entry by entry
for constraints and at the first entry (fastest input, lightest load) for delays. The clock
pins' insertion delays are the min_clock_tree_path and max_clock_tree_path arcs.
"""

import argparse
import re
import sys


def tables(path):
    found = {}
    pin = related = kind = None
    name = None
    values = []
    with open(path) as source:
        text = source.read()
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r'\s*values\s*\((.*)\)\s*;', line)
        if match and name and pin:
            numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(1))]
            found[(pin, related, kind, name)] = numbers
            name = None
    if not found:
        sys.exit(f"view_changes: no timing tables in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--skip", help="pins to leave out, a regular expression")
    args = parser.parse_args()
    old, new = tables(args.old), tables(args.new)
    missing = sorted(set(old) ^ set(new))
    changes = []
    for key in sorted(set(old) & set(new)):
        if args.skip and re.match(args.skip, key[0]):
            continue
        # The writer picks each delay table's load points, so delays are compared at the first
        # entry (fastest input, lightest load), and constraints entry by entry.
        if "constraint" in key[3] and len(old[key]) == len(new[key]):
            change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        elif "constraint" in key[3]:
            sys.exit(f"view_changes: constraint table {key} has other points in the new view")
        else:
            change = new[key][0] - old[key][0]
        changes.append((abs(change), change, key, old[key][0], new[key][0]))
    changes.sort(reverse=True)
    print(f"{len(changes)} tables compared, {len(missing)} in one view only")
    for key in missing[:args.top]:
        print(f"  only in {'old' if key in old else 'new'}: {key}")

    # Transitions follow the output buffers and the writer's load points, so they are left out.
    groups = [
        ("setup", lambda kind, name: "constraint" in name and kind.startswith("setup")),
        ("hold", lambda kind, name: "constraint" in name and kind.startswith("hold")),
        ("clock to output", lambda kind, name: name.startswith("cell_") and "clock_tree" not in kind),
        ("clock insertion", lambda kind, name: "clock_tree" in kind),
    ]
    for title, wanted in groups:
        chosen = [entry for entry in changes if wanted(entry[2][2] or "", entry[2][3])]
        rises = [entry for entry in chosen if entry[1] > 0]
        most = f", most added {rises[0][1]:+.1f} ps at {rises[0][2][0]}" if rises else ""
        print(f"{title}: {len(chosen)} tables{most}")
        for _, change, (pin, related, kind, name), before, after in chosen[:args.top]:
            print(f"  {pin:24s} {str(related):10s} {str(kind):22s} {name:16s} {change:+8.1f}  (first entry {before:.1f} to {after:.1f})")


if __name__ == "__main__":
    main()
