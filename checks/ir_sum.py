#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0                         # the specification's static drop per rail, tile and top together


def read_report(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except FileNotFoundError:
        raise ValueError(f"no report {path}")


def rail_drops(path, report=None):
    """Drop of each rail in % of the supply, from one level's sign-off report"""
    report = report or read_report(path)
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


def supply_volts(path, report=None):
    """The supply that the report's percentages are of, from its worst drop in % and in mV"""
    report = report or read_report(path)
    figures = report.get("figures", {})
    percent = figures.get("ir_drop_pct")
    millivolts = figures.get("ir_drop_mv")
    if not isinstance(millivolts, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_mv, so its supply voltage is unknown")
    if not isinstance(percent, (int, float)) or percent <= 0:
        raise ValueError(f"{path} has no positive ir_drop_pct, so its supply voltage is unknown")
    return millivolts / percent / 10


def main(tile_path, top_path):
    try:
        tile_report = read_report(tile_path)
        top_report = read_report(top_path)
        tile = rail_drops(tile_path, tile_report)
        top = rail_drops(top_path, top_report)
        volts = supply_volts(top_path, top_report)
        tile_volts = supply_volts(tile_path, tile_report)
        if abs(volts - tile_volts) > 0.001:
            raise ValueError(f"the tile's drop is of {tile_volts:.3f} V and the top's of {volts:.3f} V")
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
              f"({10 * total * volts:.2f} mV of {volts:.2f} V), at most {LIMIT_PCT:g}%")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py TILE_REPORT TOP_REPORT")
    sys.exit(main(*sys.argv[1:]))
