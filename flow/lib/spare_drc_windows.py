#!/usr/bin/env python3
"""Which spare clusters the sign-off run's DRC windows covered.

usage: spare_drc_windows.py DRC_DIR FINAL.DEF

The sign-off command runs the kit's deck on a sample of windows of the die and leaves each
window's clip as DRC_DIR/windowN.gds. A window's extent is taken as the median, over the clip's
layers, of each layer's bounding box (a layer that spans the whole die, such as the outline, is
left out). A spare or tie cell (named spare_<cluster>_...) counts as covered when its origin lies
in a window. One line per cluster, then a result line. It fails when DRC_DIR holds no window or
the DEF holds no spare cell.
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


def main():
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
