import argparse
import os
import re
import sys

COLUMNS = ["endpoint", "startpoint", "check", "group", "start_clock", "end_clock", "slack_ps", "arrival_ps",
           "required_ps", "launch_ps", "capture_ps", "skew_ps", "crpr_ps", "cells", "spare_cells", "wire_max_ps",
           "wire_total_ps", "cell_max_ps", "fanout_max", "distance_um"]
NUMBERS = ["slack_ps", "arrival_ps", "required_ps", "launch_ps", "capture_ps", "skew_ps", "crpr_ps", "wire_max_ps",
           "wire_total_ps", "cell_max_ps"]
COUNTS = ["cells", "spare_cells", "fanout_max"]

# NAMES
# Tile-internal names carry the tile's instance in the flat engine. A processing element is found
# by its row and column inside the tile.
TILE = re.compile(r"^(gen_row\[\d+\]\.gen_side\[\d+\]\.u_tile)/(.*)$")
PE = r"gen_row\[\d+\]\.gen_col\[\d+\]\.u_pe\."
IN_TILE = r".*u_tile/"

# CLASSES
# Each class gives its start and end patterns, which must both match, an optional condition on
# the row, and the cause that its paths share. The first class that matches takes the endpoint.
# Tile classes see the names inside the tile, top classes the whole names.
TILE_CLASSES = [
    ("scan stitch, Q to SI", r".*", r".*/SI$", None,
     "neighbour flop's clock-to-out against the scan input's hold"),
    ("first-row partial-sum adder", r"^psum_in\[", r"^gen_row\[0\]\.gen_col\[\d+\]\.u_pe\.psum_q", None,
     "adder depth of the first row behind the 30% input budget of psum_in"),
    ("partial-sum adder, row to row", "^" + PE + "psum_q", "^" + PE + "psum_q", None,
     "adder depth from the row above in one cycle"),
    ("multiplier, operand to product", "^" + PE + "op[aw]_q", "^" + PE + "prod_q", None,
     "Booth multiplier depth, launched behind the operand clock gate"),
    ("processing-element clock gates", r".*", r".*u_gate_\w+\.u_icg", None,
     "clock-gate enable against the gate's early clock"),
    ("processing element, other", r".*", "^" + PE, None,
     "processing-element logic"),
    ("tile outputs", r".*", r"^\w+\[\d+\]$|^\w+$", lambda row: row["check"] == "output",
     "output budget of 70% outside the tile"),
    ("tile inputs", r"^(act_in|wgt_in|psum_in|scan_in)\[|^stall$", r".*", None,
     "input budget of 30% (stall 25%) outside the tile"),
    ("tile registers", r".*", r".*", None,
     "tile logic outside the processing elements"),
]

TOP_CLASSES = [
    ("metal change on spare cells", r".*", r".*", lambda row: row["spare_cells"] > 0,
     "weak spare cells and the wires between their clusters, placed before the change"),
    ("ring crossing into clk", r".*", r".*", lambda row: row["start_clock"] == "ring_clk" and row["end_clock"] == "clk",
     "ring logic and wire against the one-period bound (ring_clk to clk)"),
    ("core crossing into ring_clk", r".*", r".*", lambda row: row["start_clock"] == "clk" and row["end_clock"] == "ring_clk",
     "core logic and wire against the one-period bound (clk to ring_clk)"),
    ("scan stitch, Q to SI", r".*", r".*/SI$", None,
     "neighbour flop's clock-to-out against the scan input's hold"),
    ("first-row partial-sum adder, tile to tile",
     IN_TILE + r"(psum_out\[|" + PE + "psum_q)", IN_TILE + r"(psum_in\[|gen_row\[0\]\.gen_col\[\d+\]\.u_pe\.psum_q)", None,
     "wire from the tile above and the first row's adder depth"),
    ("res_tready into the result path", r"^res_tready$", r".*", None,
     "355 ps input budget of res_tready and its fan-out into the result path"),
    ("result outputs", r".*", r"^res_t(data|valid|last)", None,
     "355 ps output budget of the result port"),
    ("stream inputs", r"^(act|wgt)_t(data|valid|last)", r".*", None,
     "input budget of the stream ports (act 320 ps, wgt 285 ps outside)"),
    ("stream ready outputs", r".*", r"^(act|wgt)_tready$", None,
     "output budget of the ready ports (act 320 ps, wgt 285 ps outside)"),
    ("core reset", r"^rst_n$", r".*", None,
     "355 ps input budget of the core reset"),
    ("scan ports", r"^scan_in\[", r".*", None,
     "scan input budget of a tenth of the period"),
    ("scan ports", r".*", r"^scan_out\[", None,
     "scan output budget of a tenth of the period"),
    ("SRAM outputs into the feeder", r"^u_feeder\..*u_macro/", r".*", None,
     "SRAM clock-to-out at 1.40 late derate and the activation feeder's logic"),
    ("SRAM outputs into the loader", r"^u_loader\..*u_macro/", r".*", None,
     "SRAM clock-to-out at 1.40 late derate and the weight loader's logic"),
    ("accumulator SRAM outputs", r"^u_accum\..*u_macro/", r".*", None,
     "SRAM clock-to-out at 1.40 late derate and the accumulator's logic"),
    ("accumulator overflow", r"^u_accum\.", r"^u_accum\..*overflow", None,
     "adder and saturation depth into the overflow flags"),
    ("accumulator", r".*", r"^u_accum\.", None,
     "accumulator logic"),
    ("stall fan-out", r"^stall_q", r".*", None,
     "fan-out of the stall registers to every feeder band and tile"),
    ("stall registers", r".*", r"^stall_q", None,
     "stall decision logic"),
    ("core reset fan-out", r"^rst_q", r".*", None,
     "fan-out of the registered core reset"),
    ("tag delay line", r".*", r"^u_tag_delay\.", None,
     "tag delay line logic"),
    ("tile outputs into the top", IN_TILE, r".*", None,
     "tile's clock-to-out and the top's wire and logic after it"),
    ("top into tile inputs", r".*", IN_TILE, None,
     "the top's logic and wire into a tile, against the tile's own input budget"),
    ("sequencer", r".*", r"^u_sequencer\.", None,
     "sequencer logic"),
    ("feeder", r".*", r"^u_feeder\.", None,
     "activation feeder logic"),
    ("loader", r".*", r"^u_loader\.", None,
     "weight loader logic"),
    ("ring", r".*", r"^u_ring\.", None,
     "ring interface logic"),
]


def match(classes, start, end, row, prefix=""):
    for name, start_pattern, end_pattern, condition, cause in classes:
        if not re.match(start_pattern, start) or not re.match(end_pattern, end):
            continue
        if condition is not None and not condition(row):
            continue
        return prefix + name, cause
    return "other", "in no class"


def classify(row, level):
    start, end = row["startpoint"], row["endpoint"]
    if level == "ssa_tile":
        return match(TILE_CLASSES, start, end, row)
    start_tile, end_tile = TILE.match(start), TILE.match(end)
    if level == "flat" and start_tile and end_tile and start_tile.group(1) == end_tile.group(1):
        return match(TILE_CLASSES, start_tile.group(2), end_tile.group(2), row, "tile: ")
    return match(TOP_CLASSES, start, end, row)


def clock_ps(row):
    return row["skew_ps"] + row["crpr_ps"]


def read_table(path):
    rows = []
    unparsed = []
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        return None, ["header: " + (lines[0] if lines else "(empty file)")]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            unparsed.append(f"line {number}: {line}")
            continue
        row = dict(zip(COLUMNS, fields))
        row["failing"] = row["slack_ps"].startswith("-")
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            for key in COUNTS:
                row[key] = int(row[key])
        except ValueError:
            unparsed.append(f"line {number}: {line}")
            continue
        rows.append(row)
    return rows, unparsed


def short(name, width=64):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def print_table(path, rows):
    level, corner = re.match(r"(.+)_([A-Z]+)\.tsv$", os.path.basename(path)).groups()
    failing = sum(1 for row in rows if row["failing"])
    print(f"{level} {corner}: {failing} failing endpoints, {len(rows)} listed ({path})")
    if not rows:
        return
    classes = {}
    for row in rows:
        name, cause = classify(row, level)
        entry = classes.setdefault(name, {"cause": cause, "rows": []})
        entry["rows"].append(row)

    print(f"  {'class':42} {'worst':>6} {'fail':>5} {'list':>5} {'cells':>5} {'wire':>5} {'clock':>6}  "
          "worst start -> end; cause")
    for name, entry in sorted(classes.items(), key=lambda item: min(row["slack_ps"] for row in item[1]["rows"])):
        worst = min(entry["rows"], key=lambda row: row["slack_ps"])
        below = sum(1 for row in entry["rows"] if row["failing"])
        print(f"  {name:42} {worst['slack_ps']:6.1f} {below:5d} {len(entry['rows']):5d} {worst['cells']:5d} "
              f"{worst['wire_total_ps']:5.1f} {clock_ps(worst):6.1f}  {short(worst['startpoint'])} -> "
              f"{short(worst['endpoint'])}; {entry['cause']}")
    if "other" in classes:
        print(f"  {len(classes['other']['rows'])} endpoints in no class:")
        for row in classes["other"]["rows"][:10]:
            print(f"    {row['slack_ps']:.1f} {row['startpoint']} -> {row['endpoint']}")


def main():
    parser = argparse.ArgumentParser(description="Classes of the failing endpoints that grade_paths lists.")
    parser.add_argument("tables", nargs="+", help="LEVEL_CORNER.tsv files")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.tables:
        if not os.path.isfile(path):
            print(f"grade_classes: FAIL, no table {path}")
            status = 1
            continue
        if not re.match(r".+_[A-Z]+\.tsv$", os.path.basename(path)):
            print(f"grade_classes: FAIL, {path} is not named LEVEL_CORNER.tsv")
            status = 1
            continue
        rows, unparsed = read_table(path)
        if unparsed:
            print(f"grade_classes: FAIL, {len(unparsed)} unparsed lines in {path}, first {unparsed[0]}")
            status = 1
        if rows is None:
            continue
        print_table(path, rows)
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
