#!/usr/bin/env python3
"""Split a level's sign-off power by unit and by kind of cell.

usage: power_units.py LEVEL RUN [--limits LIMITS.toml] [--tile-run RUN] [--csv OUT]

RUN is a sign-off run's folder. Its power check's per-instance table (power/instances.tsv:
instance, cell, internal, switching and leakage power in watts) is split by the flat netlist that
the check read (layout/final.v). At the top, the SRAM estimates of the limits' [power] table and
each tile's power from the tile's own run are added as sign-off adds them.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

# UNITS
# A register belongs to the unit of the first pattern its name matches. The logic in front of
# a register's data pins counts to the second name, split evenly where several units share it.
UNITS = {
    "ssa_tile": [
        (r"\.u_pe\.(opa_q|opw_q)", "PE operand registers", "operand select and Booth encode"),
        (r"\.u_pe\.(prod_q|zero_q)", "PE product registers", "multipliers"),
        (r"\.u_pe\.psum_q", "PE sum registers", "sum adders"),
        (r"\.u_pe\.shadow_q", "weight shadow registers", "weight capture logic"),
        (r"\.u_pe\.active_q", "weight active registers", "weight capture logic"),
        (r"^gen_row\[\d+\]\.act_q", "activation row registers", "activation row logic"),
        (r"^gen_row\[\d+\]\.wpipe_q", "weight pipe registers", "weight pipe logic"),
    ],
    "ssa_engine": [
        (r"^u_feeder\.gen_band\[\d+\]\.u_band\.gen_row\[\d+\]\.skew_q", "feeder skew registers", "feeder skew logic"),
        (r"^u_feeder\.u_skid\.", "activation stream skid", "activation stream skid"),
        (r"^u_feeder\.", "feeder capture and slot line", "feeder capture and slot line"),
        (r"^u_loader\.", "weight loader", "weight loader"),
        (r"^u_accum\.u_fifo\.", "result FIFO", "result FIFO"),
        (r"^u_accum\.", "accumulator registers", "accumulator logic"),
        (r"^u_ring\.", "configuration ring", "configuration ring"),
        (r"^(u_sequencer\.|u_tag_delay\.|stall_q|rst_q)", "sequencer, reset and stall", "sequencer, reset and stall"),
    ],
}

MACRO_UNITS = {
    "fakeram7_256x256": "activation SRAMs (256x256)",
    "fakeram_256x64": "weight SRAMs (256x64)",
    "fakeregfile_128x64": "accumulator SRAMs (128x64)",
    "ssa_tile": "tiles",
}

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SKIPPED_PINS = {"CLK", "SI", "SE"}       # clock and scan pins start no data cone
DEBUG = False
ZERO_POWER = re.compile(r"^(DECAP|FILLER|TAP|TIE)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the output ports' nets."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    outputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "output":
            outputs.update(clean(n) for n in re.sub(r"\[[^\]]*\]", "", statement[6:]).split(","))
            continue
        if word in ("input", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"power_units: unparsed netlist statement: {statement[:120]}")
        cell, name, pins = match.groups()
        # A bus pin's concatenation is kept as a list of nets.
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                connections[pin] = [clean(n) for n in net.strip("{}").split(",")]
            else:
                connections[pin] = clean(net)
        instances[clean(name)] = (cell, connections)
    return instances, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("run")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw table sign-off adds")
    parser.add_argument("--tile-run", help="the tile's sign-off run, whose power each tile counts with")
    parser.add_argument("--csv")
    args = parser.parse_args()
    args.instances = os.path.join(args.run, "power", "instances.tsv")
    args.netlist = os.path.join(args.run, "layout", "final.v")
    args.macro_mw = []
    if args.limits:
        with open(args.limits, "rb") as source:
            estimates = tomllib.load(source).get("power", {}).get("macro_mw", {})
        if not estimates:
            sys.exit(f"power_units: no [power] macro_mw table in {args.limits}")
        args.macro_mw = [f"{name}={value}" for name, value in estimates.items()]
    args.tile_mw = None
    if args.tile_run:
        with open(os.path.join(args.tile_run, "report.json")) as source:
            report = json.load(source)
        args.tile_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
    for path in (args.instances, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"power_units: cannot run: no file {path}")

    # BY KIND
    # Sign-off's own figures of the run.
    with open(os.path.join(args.run, "report.json")) as source:
        figures = json.load(source)["checks"]["power"]["figures"]
    kinds = ["power", "clock_power", "sequential_power", "combinational_power", "macro_power",
             "internal_power", "switching_power", "leakage_power"]
    missing = [kind for kind in kinds if kind + "_mw" not in figures]
    if missing:
        sys.exit(f"power_units: the run's power check has no {missing[0]}_mw")
    print("  ".join(f"{kind.replace('_power', '') if kind != 'power' else 'total'} {figures[kind + '_mw']['value']:.3f}" for kind in kinds) + "  mW")

    power = {}
    with open(args.instances) as source:
        reader = csv.DictReader(source, delimiter="\t")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    instances, outputs = read_netlist(args.netlist)
    # Fill and tap cells are not in the netlist, and draw nothing.
    missing = [name for name in power if name not in instances and sum(power[name][1:]) != 0.0]
    if missing:
        sys.exit(f"power_units: {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    power = {name: value for name, value in power.items() if name in instances}

    # CLASSES
    units = UNITS[args.level]
    kind = {}
    for name, (cell, _) in instances.items():
        master = cell.split("_ASAP7")[0]
        if ZERO_POWER.match(master):
            kind[name] = None
        elif cell in MACRO_UNITS:
            kind[name] = ("macro", MACRO_UNITS[cell])
        elif master.startswith(("SDF", "DFF", "DHL", "DLL")):
            unit = next((u for pattern, u, _ in units if re.search(pattern, name)), "other registers")
            logic = next((l for pattern, _, l in units if re.search(pattern, name)), "other logic")
            kind[name] = ("register", unit, logic)
        elif master.startswith("ICG"):
            kind[name] = ("fixed", "clock gates")
        elif name.startswith(("clkbuf", "clkload", "cts")):
            kind[name] = ("fixed", "clock tree")
        elif master.startswith("HB"):
            kind[name] = ("fixed", "hold buffers")
        else:
            kind[name] = ("logic",)

    # DATA CONES
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    share = collections.defaultdict(set)
    starts = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        k = kind[name]
        if not k:
            continue
        if k[0] == "register":
            label = k[2]
        elif k == ("fixed", "clock gates"):
            label = "clock gate enables"
        elif k[0] == "macro":
            label = "tile inputs" if k[1] == "tiles" else "SRAM inputs"
        else:
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in SKIPPED_PINS:
                continue
            starts[label].extend(net if isinstance(net, list) else [net])
    starts["port logic"].extend(net for net in driver if re.sub(r"\[\d+\]$", "", net) in outputs)
    for label, nets in starts.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            name = driver.get(net)
            # The search goes on through delay cells, which repair also uses as buffers.
            if name is None or name in seen or kind.get(name) not in (("logic",), ("fixed", "hold buffers")):
                continue
            seen.add(name)
            share[name].add(label)
            stack.extend(n for p, n in instances[name][1].items() if p not in OUTPUT_PINS)

    # SUMS
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    def add(unit, name, weight=1.0):
        _, internal, switching, leakage = power[name]
        row = totals[unit]
        row[0] += weight
        row[1] += internal * weight
        row[2] += switching * weight
        row[3] += leakage * weight
    for name in power:
        k = kind[name]
        if not k:
            continue
        if k[0] in ("macro", "fixed"):
            add(k[1], name)
        elif k[0] == "register":
            add(k[1], name)
        else:
            labels = share.get(name) or {"other logic (scan path and enable)"}
            if DEBUG and not share.get(name): print("OTHER", name, instances[name][0], power[name][1:])
            for label in labels:
                add(label, name, 1.0 / len(labels))

    extra = {}
    for item in args.macro_mw:
        master, value = item.split("=")
        count = sum(1 for cell, _ in instances.values() if cell == master)
        extra[MACRO_UNITS[master] + ", specification estimate"] = (count, count * float(value) / 1e3)
    if args.tile_mw is not None:
        count = sum(1 for cell, _ in instances.values() if cell == "ssa_tile")
        extra["tiles, by their own run"] = (count, count * args.tile_mw / 1e3)

    # A tile's own power comes from its own run, so its empty row in this table is left out.
    rows = [(unit, *values) for unit, values in totals.items() if not (unit == "tiles" and args.tile_mw is not None)]
    rows += [(unit, count, 0.0, 0.0, 0.0) for unit, (count, _) in extra.items()]
    total = sum(r[2] + r[3] + r[4] for r in rows) + sum(w for _, w in extra.values())
    rows.sort(key=lambda r: -(r[2] + r[3] + r[4] + extra.get(r[0], (0, 0.0))[1]))
    out = open(args.csv, "w", newline="") if args.csv else None
    writer = csv.writer(out) if out else None
    if writer:
        writer.writerow(["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
    print(f"{'unit':52s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  mW")
    for unit, count, internal, switching, leakage in rows:
        value = internal + switching + leakage + extra.get(unit, (0, 0.0))[1]
        print(f"{unit:52s} {count:8.0f} {internal*1e3:9.3f} {switching*1e3:9.3f} {leakage*1e3:8.3f} {value*1e3:8.3f}")
        if writer:
            writer.writerow([unit, f"{count:.0f}", f"{internal*1e3:.3f}", f"{switching*1e3:.3f}", f"{leakage*1e3:.3f}", f"{value*1e3:.3f}"])
    print(f"{'total':52s} {'':8s} {'':9s} {'':9s} {'':8s} {total*1e3:8.3f}")

    # CLOCK TREE
    counts = collections.Counter(k[1] if k and k[0] == "fixed" else (k[0] if k else "") for k in kind.values())
    print(f"clock tree buffers {counts['clock tree']}, clock gates {counts['clock gates']}, "
          f"registers {counts['register']}, macros {counts['macro']}")


if __name__ == "__main__":
    main()
