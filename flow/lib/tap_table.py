#!/usr/bin/env python3
"""Joins tap_paths.tcl's tables of release 1.3 and release 1.4 at one corner."""
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"tap_table: {path} has no rows")
    return {row["net"]: row for row in rows}


def number(text):
    return float("inf") if text == "inf" else float(text)


def main():
    corner, before_path, after_path = sys.argv[1:4]
    before, after = read(before_path), read(after_path)
    if set(before) != set(after):
        sys.exit(f"tap_table: the tables name different nets: {sorted(set(before) ^ set(after))[:5]}")
    column = [name for name in next(iter(after.values())) if name.startswith("loads_")][0]
    print(f"{'net':<16} {'driver':<48} {'loads':>5} {'1.3 ps':>8} {'1.4 ps':>8} {'lost ps':>8}")
    worst_loss, worst_after, unloaded = None, None, []
    for net in sorted(after, key=lambda name: loss(before[name], after[name], column), reverse=True):
        old, new = number(before[net][column]), number(after[net][column])
        if before[net]["driver"] != after[net]["driver"] or before[net]["loads"] != after[net]["loads"]:
            sys.exit(f"tap_table: {net} has another driver or load count in release 1.4")
        lost = loss(before[net], after[net], column)
        shown = f"{lost:>8.1f}" if lost != float("-inf") else f"{'-':>8}"
        print(f"{net:<16} {after[net]['driver'][:48]:<48} {after[net]['loads']:>5} {old:>8.1f} {new:>8.1f} {shown}")
        if new == float("inf") and old != float("inf"):
            unloaded.append(net)
        if lost != float("-inf") and (worst_loss is None or lost > worst_loss[1]):
            worst_loss = (net, lost)
        if worst_after is None or new < worst_after[1]:
            worst_after = (net, new)
    if worst_loss is None:
        sys.exit("tap_table: no net has a constrained path in both releases")
    print(f"tap_paths {corner}: {len(after)} tapped nets, start loads' worst slack {worst_after[1]:.1f} ps "
          f"({worst_after[0]}), largest loss {worst_loss[1]:.1f} ps ({worst_loss[0]}), "
          f"{len(unloaded)} with no constrained path left in release 1.4 ({' '.join(unloaded) or 'none'})")


def loss(before, after, column):
    old, new = number(before[column]), number(after[column])
    if float("inf") in (old, new):
        return float("-inf")
    return old - new


if __name__ == "__main__":
    main()
