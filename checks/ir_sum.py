#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0                         # the specification's static drop per rail, tile and top together
SUPPLY_V = 0.63


def rail_drops(path):
    """Drop of each rail in % of the supply, from one level's sign-off report"""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise ValueError(f"no report {path}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if rail and value:
            drops[rail[1]] = float(value[1])
    if not drops:
        raise ValueError(f"{path} gives no drop for any rail")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: the rails' worst drop {max(drops.values()):g}% is not its ir_drop_pct {figure:g}%")
    return drops


def main(tile_path, top_path):
    try:
        tile = rail_drops(tile_path)
        top = rail_drops(top_path)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print("ir_sum: FAIL")
        return 1
    failed = 0
    for rail in sorted(tile.keys() | top.keys()):
        if rail not in tile or rail not in top:
            print(f"FAIL {rail:<6} measured at one level only")
            failed += 1
            continue
        total = tile[rail] + top[rail]
        ok = total <= LIMIT_PCT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {rail:<6} tile {tile[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
              f"({10 * total * SUPPLY_V:.1f} mV at {SUPPLY_V} V), at most {LIMIT_PCT:g}%")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py TILE_REPORT TOP_REPORT")
    sys.exit(main(*sys.argv[1:]))
