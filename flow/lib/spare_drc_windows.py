#!/usr/bin/env python3
"""Which spare clusters the sign-off run's DRC windows covered.

usage: spare_drc_windows.py DRC_DIR FINAL.DEF
       spare_drc_windows.py --change START.DEF FINAL.DEF USED.TSV DRC_DIR [DRC_DIR ...]

The sign-off command runs the kit's deck on a sample of windows of the die and leaves each
window's clip as DRC_DIR/windowN.gds. A window's extent is taken as the median, over the clip's
layers, of each layer's bounding box (a layer that spans the whole die, such as the outline, is
left out). A spare or tie cell (named spare_<cluster>_...) counts as covered when its origin lies
in a window. One line per cluster, then a result line. It fails when DRC_DIR holds no window or
the DEF holds no spare cell.

With --change, the windows of every DRC_DIR (runs with other seeds) are taken together, and it
reports the used spares of a metal change (USED.TSV, the metal stage's table) and the nets whose
pins or wires differ between START.DEF and FINAL.DEF: a cell counts as covered when its origin
lies in a window, a net when one of its routed segments or vias touches one.
"""

import glob
import re
import statistics
import sys


def windows(drc_dir):
    import klayout.db as db
    found = []
    for path in sorted(glob.glob(f"{drc_dir}/window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.split("/")[-1]))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        boxes = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() >= 0.9 * die.width() or box.height() >= 0.9 * die.height():
                continue
            boxes.append(box)
        if not boxes:
            continue
        found.append((path.split("/")[-1][:-4], [statistics.median(getattr(b, side) for b in boxes)
                                                  for side in ("left", "bottom", "right", "top")]))
    return found


def spares(def_path):
    cells = []
    units = 1000.0
    pattern = re.compile(r"-\s+(spare_(c\d+)_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.search(line)
            if match:
                cells.append((match.group(1), match.group(2), int(match.group(4)) / units, int(match.group(5)) / units))
    return cells


def net_segments(text, units):
    """Boxes of a DEF net's routed segments and vias, in um"""
    boxes = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            x = x if match.group(1) == "*" else int(match.group(1)) / units
            y = y if match.group(2) == "*" else int(match.group(2)) / units
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if len(points) == 1:
            boxes.append(points[0] * 2)
    return boxes


def command_change(start_def, final_def, used_path, drc_dirs):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from rerouted_nets import nets
    boxes = []
    for drc_dir in drc_dirs:
        found = windows(drc_dir)
        if not found:
            sys.exit(f"spare_drc_windows: cannot run: no window clip in {drc_dir}")
        boxes += [(f"{drc_dir.rstrip('/').split('/')[-2]}/{label}", box) for label, box in found]
    units = 1000.0
    with open(final_def) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    places = {name: (x, y) for name, _, x, y in spares(final_def)}
    used = sorted({line.split("\t")[0] for line in open(used_path) if line.startswith("spare_")})
    if not used:
        sys.exit(f"spare_drc_windows: cannot run: no used spare in {used_path}")
    start, final = nets(start_def), nets(final_def)
    changed = sorted(name for name in final if start.get(name) != final[name])

    def inside(x, y):
        return [label for label, (left, bottom, right, top) in boxes if left <= x <= right and bottom <= y <= top]

    def touches(box):
        return [label for label, (left, bottom, right, top) in boxes
                if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom]

    missed_cells = []
    for name in used:
        if name not in places:
            sys.exit(f"spare_drc_windows: cannot run: {name} is not placed in {final_def}")
        hits = inside(*places[name])
        print(f"cell {name:16s} {' '.join(hits) or '-'}")
        if not hits:
            missed_cells.append(name)
    missed_nets = []
    unrouted = []
    for name in changed:
        segments = net_segments(final[name], units)
        if not segments:
            print(f"net  {name:40s} no wire")
            unrouted.append(name)
            continue
        hits = sorted({label for box in segments for label in touches(box)})
        print(f"net  {name:40s} {' '.join(hits) or '-'}")
        if not hits:
            missed_nets.append(name)
    routed = len(changed) - len(unrouted)
    print(f"result: {len(boxes)} windows from {len(drc_dirs)} runs; {len(used) - len(missed_cells)} of {len(used)} "
          f"used spares and {routed - len(missed_nets)} of {routed} changed nets with wires lie in one "
          f"({len(unrouted)} changed nets have no wire)")
    if missed_cells or missed_nets:
        print("outside every window: " + " ".join(missed_cells + missed_nets))


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "--change":
        command_change(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    drc_dir, def_path = sys.argv[1:]
    boxes = windows(drc_dir)
    if not boxes:
        sys.exit(f"spare_drc_windows: cannot run: no window clip in {drc_dir}")
    cells = spares(def_path)
    if not cells:
        sys.exit(f"spare_drc_windows: cannot run: no spare cell in {def_path}")
    clusters = {}
    for name, cluster, x, y in cells:
        hits = [label for label, (left, bottom, right, top) in boxes if left <= x <= right and bottom <= y <= top]
        entry = clusters.setdefault(cluster, {"cells": 0, "covered": 0, "windows": set()})
        entry["cells"] += 1
        entry["covered"] += bool(hits)
        entry["windows"].update(hits)
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        print(f"{cluster}  {entry['covered']:3d} of {entry['cells']:3d} cells in a window  "
              f"{' '.join(sorted(entry['windows'])) or '-'}")
    covered = sum(1 for entry in clusters.values() if entry["covered"])
    cells_in = sum(entry["covered"] for entry in clusters.values())
    print(f"result: {len(boxes)} windows; {covered} of {len(clusters)} clusters have a cell in one; "
          f"{cells_in} of {len(cells)} spare and tie cells lie in one")


if __name__ == "__main__":
    main()
