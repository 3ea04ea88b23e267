#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys
import tomllib

from ir_sum import LIMIT_PCT, rail_drops, read_report, supply_volts

RAILS = ("VDD", "VSS")
SIGNOFF_MATCH_PCT = 0.01                # the pins feed must give sign-off's drop within this


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{path} has no figure {name}")
    return value


def instance_powers(power_path, tile_watts, macro_watts):
    """Watts of each instance: the power run's own, each tile at its own run's power, and the
    SRAMs with the specification's estimate added"""
    powers = {}
    seen = set()
    with open(power_path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CannotRun(f"{power_path} does not start with the columns instance, cell, ..., total_w")
        for row in rows:
            if len(row) != len(header):
                raise CannotRun(f"{power_path}: cannot read the line {row}")
            name, cell, watts = row[0], row[1], float(row[-1])
            seen.add(cell)
            if cell == "ssa_tile":
                watts = tile_watts
            watts += macro_watts.get(cell, 0.0)
            if watts > 0:
                powers[name] = watts
    missing = set(macro_watts) - seen
    if "ssa_tile" not in seen or missing:
        raise CannotRun(f"{power_path} has no instance of " + ", ".join(sorted(missing | ({"ssa_tile"} - seen))))
    return powers


def worst_drop(path, volts, ground):
    """Largest drop in V over the instance pins of one voltage file, and where it lies"""
    worst = None
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = voltage if ground else volts - voltage
                if worst is None or drop > worst[0]:
                    where = f"{row['Instance'].replace(chr(92), '')} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
                    worst = (drop, where)
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if worst is None:
        raise CannotRun(f"{path} holds no node")
    return worst


def pitch_of(feed):
    """Pitch in um of a feed P or P@O, else None"""
    if feed == "pins" or feed[0] in "bc":
        return None
    return float(feed.split("@")[0])


def every_of(feed):
    """K of a crossing feed cK or cK@J, else None"""
    return int(feed[1:].split("@")[0]) if feed.startswith("c") else None


def feed_name(feed):
    if feed == "pins":
        return "M9 pins, whole length"
    if feed.startswith("bumps"):
        return f"bumps every {feed[5:]} um"
    if feed.startswith("c"):
        every, _, start = feed[1:].partition("@")
        return f"crossing 1 in {every}" + (f", from {start}" if start else "")
    pitch, _, offset = feed.partition("@")
    return f"every {pitch} um" + (f", {offset} um on" if offset else "")


def largest_within(feeds, drops, tile, key, unit):
    """The largest key (pitch or crossing step) that holds with every smaller one tried. A key
    holds when every placement of its points tried keeps both rails within the limit."""
    worst = {}
    for feed in feeds:
        if key(feed) is not None:
            for rail in RAILS:
                total = drops[feed, rail][0] + tile[rail]
                worst[key(feed)] = max(worst.get(key(feed), (0.0,)), (total, rail, feed))
    steps = sorted(worst)
    for step in steps:
        total, rail, feed = worst[step]
        print(f"---- {unit:<9} {step:g}: worst {total:.3f}% on {rail} ({feed_name(feed)}), "
              f"{'within' if total <= LIMIT_PCT else 'over'} {LIMIT_PCT:g}%")
    best = None
    for step in steps:
        if worst[step][0] > LIMIT_PCT:
            break
        best = step
    if best is None:
        print(f"FAIL {unit:<9} none keeps both levels within {LIMIT_PCT:g}% per rail")
        return False
    if best == steps[-1]:
        print(f"FAIL {unit:<9} {best:g}, the largest tried, is within {LIMIT_PCT:g}%, so the bound is not bracketed")
        return False
    above = steps[steps.index(best) + 1]
    print(f"PASS {unit:<9} largest within {LIMIT_PCT:g}% per rail with the tile's drop: {best:g} "
          f"({above:g} gives {worst[above][0]:.3f}% on {worst[above][1]})")
    return True


def run_analysis(args, feeds, volts, powers_path):
    """Two sessions a rail, each with half of the feeds, all side by side"""
    sessions = []
    for rail in RAILS:
        for part in range(2):
            environment = dict(os.environ, LEVEL="ssa_engine", BUILD_DIR="build/ssa_engine", CHECK_DB=args.layout,
                               IR_FEED_RAIL=rail, IR_FEED_OUT=args.out, IR_FEED_FEEDS=" ".join(feeds[part::2]),
                               IR_FEED_VOLTS=f"{volts:.6f}", IR_FEED_POWERS=powers_path)
            if args.tile_views:
                environment["TILE_VIEWS"] = args.tile_views
            log = open(os.path.join(args.out, f"{rail}_{part}.log"), "w")
            command = shlex.split(args.tool) + [os.path.join(os.path.dirname(__file__), "ir_feed.tcl")]
            sessions.append((rail, log, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    failures = []
    for rail, log, session in sessions:
        code = session.wait()
        log.close()
        if code != 0:
            with open(log.name) as stream:
                tail = [line.rstrip() for line in stream][-5:]
            failures.append(f"the {rail} session ended with exit {code} ({log.name}): " + " | ".join(tail))
    if failures:
        raise CannotRun("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="drop of the engine's grid against the feed pitch of its M9 straps")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--layout", required=True, help="routed engine, DEF")
    parser.add_argument("--tile-views", default="", help="folder of the tile's LEF")
    parser.add_argument("--power", required=True, help="instance power of the engine's sign-off run")
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--limits", required=True, help="the engine's limits, for the SRAM estimates")
    parser.add_argument("--feeds", required=True, help="pins, bumpsP, P or P@O in um, cK or cK@J")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    feeds = args.feeds.split()
    try:
        for path in (args.layout, args.power, args.engine_report, args.tile_report, args.limits):
            need(path)
        if "pins" not in feeds or not any(pitch_of(feed) for feed in feeds):
            raise CannotRun("the feeds must hold pins, to compare with sign-off, and at least one pitch")

        engine_report = read_report(args.engine_report)
        tile_report = read_report(args.tile_report)
        signoff = rail_drops(args.engine_report, engine_report)
        tile = rail_drops(args.tile_report, tile_report)
        volts = supply_volts(args.engine_report, engine_report)
        if abs(supply_volts(args.tile_report, tile_report) - volts) > 0.001:
            raise CannotRun("the tile's and the engine's drops are of different supplies")
        tile_watts = figure(tile_report, args.tile_report, "power_mw") / 1000
        engine_watts = figure(engine_report, args.engine_report, "power_mw") / 1000
        with open(args.limits, "rb") as stream:
            macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        if not macro_mw:
            raise CannotRun(f"{args.limits} gives no [power] macro_mw")
        powers = instance_powers(args.power, tile_watts, {cell: mw / 1000 for cell, mw in macro_mw.items()})
        loaded = sum(powers.values())
        if abs(loaded - engine_watts) > 0.001 * engine_watts:
            raise CannotRun(f"the instances add up to {1000 * loaded:.2f} mW, where the engine's run gives {1000 * engine_watts:.2f} mW")

        os.makedirs(args.out, exist_ok=True)
        powers_path = os.path.join(args.out, "powers.tsv")
        with open(powers_path, "w") as stream:
            stream.writelines(f"{name}\t{watts!r}\n" for name, watts in powers.items())
        print(f"---- power     {1000 * loaded:.1f} mW at {volts:.2f} V, tiles at {1000 * tile_watts:.2f} mW, "
              f"SRAMs with " + ", ".join(f"{mw:g} mW ({cell})" for cell, mw in macro_mw.items()) + " added")
        run_analysis(args, feeds, volts, powers_path)

        drops = {}
        for feed in feeds:
            for rail in RAILS:
                path = os.path.join(args.out, f"{rail}_{feed}.voltage.csv")
                drop, where = worst_drop(path, volts, rail == "VSS")
                drops[feed, rail] = (100 * drop / volts, where)
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print("ir_feed: FAIL")
        return 1

    # TABLE
    failed = 0
    print(f"---- drop per rail in % of {volts:.2f} V: the engine's grid, and both levels with the tile's own "
          f"{tile['VDD']:.3f}% (VDD) and {tile['VSS']:.3f}% (VSS)")
    for feed in feeds:
        for rail in RAILS:
            top, where = drops[feed, rail]
            total = top + tile[rail]
            print(f"     {feed_name(feed):<22} {rail}  engine {top:6.3f}%  both {total:6.3f}% ({10 * total * volts:5.2f} mV)  "
                  f"worst at {where}")

    # SIGN-OFF AT THE PINS
    for rail in RAILS:
        ok = abs(drops["pins", rail][0] - signoff[rail]) <= SIGNOFF_MATCH_PCT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} signoff   {rail} fed at its pins {drops['pins', rail][0]:.3f}%, sign-off {signoff[rail]:.3f}% "
              f"(within {SIGNOFF_MATCH_PCT:g})")

    # LARGEST PITCH WITHIN THE LIMIT
    failed += not largest_within(feeds, drops, tile, pitch_of, "pitch um")
    if any(every_of(feed) for feed in feeds):
        failed += not largest_within(feeds, drops, tile, every_of, "crossings")
    print(f"ir_feed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
