#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# LAYERS
# Stream numbers are those of the PDK's layer map
# ($PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap). The die area layer is the one
# that the flow's KLayout technology ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyt) gives its DEF
# reader.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
    98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "DIEAREA",
}
METAL_STACK = [
    (19, "M1"), (21, "V1"), (20, "M2"), (25, "V2"), (30, "M3"), (35, "V3"), (40, "M4"),
    (45, "V4"), (50, "M5"), (55, "V5"), (60, "M6"), (65, "V6"), (70, "M7"), (75, "V7"),
    (80, "M8"), (85, "V8"), (90, "M9"), (95, "V9"),
]
METAL_ORDER = {number: position for position, (number, _) in enumerate(METAL_STACK)}
METAL_NAMES = dict(METAL_STACK)
VIA_LAYERS = {number for number, name in METAL_STACK if name.startswith("V")}
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}


class Failure(Exception):
    pass


# M1 counts as metal where the top or a block draws it (rails and the pads of V1 vias), because
# the router's pin access adds V1 pads when a spare cell is connected. M1 inside a standard cell
# is compared as part of that cell, whose every change fails. Layers outside the kit's map are
# taken as base, since nothing says what they mask.
def layer_class(spec):
    return "metal" if spec[0] in METAL_ORDER else "base"


def layer_name(spec):
    number, datatype = spec
    name = METAL_NAMES.get(number) or BASE_LAYERS.get(number)
    if name is None:
        return "unmapped"
    return f"{name} {PURPOSES.get(datatype, str(datatype))}"


def layer_sort_key(spec):
    if spec[0] in METAL_ORDER:
        return (1, METAL_ORDER[spec[0]], spec[1])
    return (0, spec[0], spec[1])


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("b", box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ("p", str(shape.path))
    if shape.is_text():
        return ("t", str(shape.text))
    return ("g", str(shape.polygon))


def instance_transforms(instance):
    if instance.is_regular_array():
        return [str(trans) for trans in instance.cell_inst.each_cplx_trans()]
    return (str(instance.cplx_trans),)


def trans_in_um(text, dbu):
    words = text.split()
    x, y = (int(value) * dbu for value in words[-1].split(","))
    return f"{' '.join(words[:-1])} at ({x:.3f}, {y:.3f})"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} holds no cell {top_name}")
    return layout, top


# ONE SIDE OF THE COMPARISON
# Cells fall into three kinds. A wiring cell (no children, at least one via cut, metal only) is a
# via that the DEF reader made, and its shapes are counted on the layers of the cell that places
# it. A library cell has no placed children and is compared whole. A block (the top, the tiles)
# places cells and may change its own metal.
#
# The GDS merge renames the second copy of a library cell (INVx1_ASAP7_75t_L$1, from a tile's
# GDS), and which copy gets the suffix depends on the order of reading. A library cell is
# therefore known by its name without the suffix together with its drawing.
class Side:
    signatures = {}  # shared by both sides, so equal drawings get equal numbers

    def __init__(self, path, top_name):
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        self.layers = {index: (info.layer, info.datatype)
                       for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        self.kind = {}
        self.wiring = {}
        self.identity = {}
        for index in self.layout.each_cell_bottom_up():
            self.classify(self.layout.cell(index))
        self.below = set(self.top.called_cells())
        used = self.below | {self.top.cell_index()}
        self.by_identity = {self.identity[index]: index for index in used if index in self.identity}
        self.blocks = {self.identity[index][0]: index for index in used if self.kind[index] == "block"}
        self.library = defaultdict(dict)
        for index in used:
            if self.kind[index] == "library":
                self.library[self.identity[index][0]].setdefault(self.identity[index][1], index)
        self.flat = {}

    def classify(self, cell):
        used = {spec for index, spec in self.layers.items() if not cell.shapes(index).is_empty()}
        index = cell.cell_index()
        base = re.sub(r"\$\d+$", "", cell.name)
        if cell.child_cells() == 0 and used and all(layer_class(spec) == "metal" for spec in used) \
                and any(spec[0] in VIA_LAYERS for spec in used):
            self.kind[index] = "wiring"
            self.wiring[index] = {}
            for layer_index, spec in self.layers.items():
                shapes = cell.shapes(layer_index)
                if shapes.is_empty():
                    continue
                keys = tuple(sorted(shape_key(shape) for shape in shapes.each()))
                signature = Side.signatures.setdefault(keys, len(Side.signatures))
                self.wiring[index][spec] = (signature, len(keys))
        elif any(self.kind.get(child) != "wiring" for child in cell.each_child_cell()):
            self.kind[index] = "block"
            self.identity[index] = (base, "block")
        else:
            self.kind[index] = "library"
            _, shapes = self.content(index)
            drawing = ("cell",) + tuple(sorted((spec, tuple(sorted(counter.items()))) for spec, counter in shapes.items()))
            self.identity[index] = (base, Side.signatures.setdefault(drawing, len(Side.signatures)))

    def content(self, index):
        cell = self.layout.cell(index)
        placements = Counter()
        shapes = defaultdict(Counter)
        for layer_index, spec in self.layers.items():
            own = cell.shapes(layer_index)
            if own.is_empty():
                continue
            counter = shapes[spec]
            for shape in own.each():
                counter[shape_key(shape)] += 1
        for instance in cell.each_inst():
            child = instance.cell_index
            transforms = instance_transforms(instance)
            if self.kind[child] == "wiring":
                for spec, (signature, count) in self.wiring[child].items():
                    counter = shapes[spec]
                    for trans in transforms:
                        counter[("v", signature, trans)] += count
            else:
                identity = self.identity[child]
                for trans in transforms:
                    placements[(identity, trans)] += 1
        return placements, shapes

    def flat_counts(self, index):
        if index not in self.flat:
            cell = self.layout.cell(index)
            counts = Counter()
            for layer_index, spec in self.layers.items():
                size = cell.shapes(layer_index).size()
                if size:
                    counts[spec] += size
            for instance in cell.each_inst():
                child = instance.cell_index
                copies = instance.size() if instance.is_regular_array() else 1
                if self.kind[child] == "wiring":
                    for spec, (_, count) in self.wiring[child].items():
                        counts[spec] += copies * count
                else:
                    for spec, count in self.flat_counts(child).items():
                        counts[spec] += copies * count
            self.flat[index] = counts
        return self.flat[index]


# COMPARISON
class Result:
    def __init__(self, layers):
        self.counts = {spec: [0, 0] for spec in layers}
        self.placements = [0, 0]
        self.placement_examples = [[], []]
        self.changed_cells = []
        self.redrawn = set()
        self.blocks = []


def shape_difference(old_shapes, new_shapes):
    difference = {}
    for spec in set(old_shapes) | set(new_shapes):
        old_counter = old_shapes.get(spec, Counter())
        new_counter = new_shapes.get(spec, Counter())
        only_old = sum((old_counter - new_counter).values())
        only_new = sum((new_counter - old_counter).values())
        if only_old or only_new:
            difference[spec] = (only_old, only_new)
    return difference


def compare_block(name, old, new, result):
    old_placements, old_shapes = old.content(old.blocks[name])
    new_placements, new_shapes = new.content(new.blocks[name])
    difference = shape_difference(old_shapes, new_shapes)
    for spec, (only_old, only_new) in difference.items():
        result.counts[spec][0] += only_old
        result.counts[spec][1] += only_new

    # A placement whose cell kept its name and place but not its drawing is a redrawn cell,
    # which compare_library counts, and not a moved one.
    moved = [0, 0]
    for column, (side, mine, theirs) in enumerate([(old, old_placements, new_placements),
                                                   (new, new_placements, old_placements)]):
        places = Counter({(identity[0], trans): copies for (identity, trans), copies in theirs.items()})
        for (identity, trans), copies in sorted((mine - theirs).items(), key=str):
            redrawn = min(copies, places[(identity[0], trans)])
            places[(identity[0], trans)] -= redrawn
            if redrawn:
                result.redrawn.add(identity[0])
            if copies == redrawn:
                continue
            moved[column] += copies - redrawn
            if len(result.placement_examples[column]) < 5:
                where = trans_in_um(trans, side.layout.dbu)
                result.placement_examples[column].append(f"{name}: {identity[0]} {where}")
            for spec, count in side.flat_counts(side.by_identity[identity]).items():
                result.counts[spec][column] += (copies - redrawn) * count
    result.placements[0] += moved[0]
    result.placements[1] += moved[1]
    result.blocks.append((name, sum(old_placements.values()), moved, sorted(difference, key=layer_sort_key)))


# A redrawn library cell counts once on each layer, however often it is placed.
def compare_library(name, old, new, result):
    old_drawings = old.library[name]
    new_drawings = new.library[name]
    if set(old_drawings) == set(new_drawings):
        if name in result.redrawn:
            result.changed_cells.append((name, ["placed with its other drawing"]))
        return
    old_index = next((index for drawing, index in old_drawings.items() if drawing not in new_drawings),
                     next(iter(old_drawings.values())))
    new_index = next((index for drawing, index in new_drawings.items() if drawing not in old_drawings),
                     next(iter(new_drawings.values())))
    difference = shape_difference(old.content(old_index)[1], new.content(new_index)[1])
    for spec, (only_old, only_new) in difference.items():
        result.counts[spec][0] += only_old
        result.counts[spec][1] += only_new
    result.changed_cells.append((name, [f"{spec[0]}/{spec[1]}" for spec in sorted(difference, key=layer_sort_key)]))


def compare(old, new):
    result = Result(set(old.layers.values()) | set(new.layers.values()))
    compare_block(old.top.name, old, new, result)
    for name in sorted(set(old.blocks) & set(new.blocks) - {old.top.name}):
        compare_block(name, old, new, result)
    for name in sorted(set(old.library) & set(new.library)):
        compare_library(name, old, new, result)
    for name in sorted((set(old.blocks) & set(new.library)) | (set(old.library) & set(new.blocks))):
        result.changed_cells.append((name, ["a block on one side and a library cell on the other"]))
    return result


# REPORT
def report(old, new, result):
    print(f"old: {old.path} ({len(old.below)} cells below {old.top.name})")
    print(f"new: {new.path} ({len(new.below)} cells below {new.top.name})")
    for name, placed, moved, changed in result.blocks:
        wiring = " ".join(f"{spec[0]}/{spec[1]}" for spec in changed) or "none"
        print(f"block {name}: {placed} placements in old, {moved[0]} only in old, {moved[1]} only in new, "
              f"own shapes differ on {wiring}")
    for column, label in enumerate(["old", "new"]):
        for example in result.placement_examples[column]:
            print(f"  only in {label}: {example}")
    for name, layers in result.changed_cells:
        print(f"cell {name} differs: {' '.join(layers)}")

    print("shapes per layer, counted once for each cell definition:")
    print(f"{'layer':<9} {'name':<18} {'class':<6} {'result':<8} {'old only':>9} {'new only':>9}")
    differing = []
    for spec in sorted(result.counts, key=layer_sort_key):
        only_old, only_new = result.counts[spec]
        state = "differs" if only_old or only_new else "same"
        if state == "differs":
            differing.append(spec)
        print(f"{spec[0]}/{spec[1]:<{8 - len(str(spec[0]))}} {layer_name(spec):<18} {layer_class(spec):<6} "
              f"{state:<8} {only_old:>9} {only_new:>9}")

    listed = ", ".join(f"{spec[0]}/{spec[1]} {layer_name(spec)}" for spec in differing) or "none"
    print(f"differing layers: {listed}")
    metals = [spec for spec in differing if layer_class(spec) == "metal"]
    if metals:
        highest = max(METAL_ORDER[spec[0]] for spec in metals)
        number, name = METAL_STACK[highest]
        specs = " ".join(f"{spec[0]}/{spec[1]}" for spec in metals if spec[0] == number)
        print(f"highest differing metal: {name} ({specs})")
    else:
        print("highest differing metal: none")

    reasons = []
    if result.placements[0] or result.placements[1]:
        reasons.append(f"placements differ ({result.placements[0]} only in old, {result.placements[1]} only in new)")
    base = [f"{spec[0]}/{spec[1]}" for spec in differing if layer_class(spec) == "base"]
    if base:
        reasons.append(f"base layers differ ({' '.join(base)})")
    if result.changed_cells:
        shown = " ".join(name for name, _ in result.changed_cells[:5])
        more = f" and {len(result.changed_cells) - 5} more" if len(result.changed_cells) > 5 else ""
        reasons.append(f"cell definitions differ ({shown}{more})")
    return reasons


# FAULTS FOR THE SELF-TEST
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL", "TIE")
SITE_WIDTH_UM = 0.054


def make_fault(kind, source, target, top_name):
    layout, top = read_layout(source, top_name)
    site = int(round(SITE_WIDTH_UM / layout.dbu))
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.child_cells() == 0 and cell.name.endswith(("_L", "_SL", "_R")) \
                and not cell.name.startswith(PHYSICAL_PREFIXES):
            chosen = instance
            break
    if chosen is None:
        raise Failure(f"{source} places no logic cell in {top_name}")
    name = chosen.cell.name
    where = chosen.dcplx_trans.disp

    if kind == "moved":
        chosen.transform(db.Trans(db.Vector(site, 0)))
        print(f"fault moved: {name} at ({where.x:.3f}, {where.y:.3f}) moved by {SITE_WIDTH_UM} um in x")
    elif kind == "swapped":
        width = chosen.cell.bbox().width()
        family = name.split("x")[0]
        others = [cell for cell in layout.each_cell()
                  if cell.name != name and cell.child_cells() == 0 and cell.name.endswith(name[name.rfind("_"):])
                  and not cell.name.startswith(PHYSICAL_PREFIXES) and not cell.name.startswith("VIA_")]
        others.sort(key=lambda cell: (not cell.name.startswith(family), cell.bbox().width() != width, cell.name))
        if not others:
            raise Failure(f"{source} holds no other cell to swap {name} for")
        chosen.cell_index = others[0].cell_index()
        print(f"fault swapped: {name} at ({where.x:.3f}, {where.y:.3f}) is now {others[0].name}")
    elif kind == "metal":
        center = top.bbox().center()
        wire = db.Box(center.x, center.y, center.x + int(round(0.024 / layout.dbu)),
                      center.y + int(round(1.0 / layout.dbu)))
        top.shapes(layout.layer(40, 0)).insert(wire)
        print(f"fault metal: one M4 wire added at ({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f})")

    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files of one top cell.")
    parser.add_argument("old")
    parser.add_argument("new", help="the new GDS, or with --fault the file to write")
    parser.add_argument("--top", default="ssa_engine")
    parser.add_argument("--fault", choices=["moved", "swapped", "metal"],
                        help="write a copy of OLD with one fault to NEW instead")
    arguments = parser.parse_args()
    start = time.time()
    try:
        if arguments.fault:
            make_fault(arguments.fault, arguments.old, arguments.new, arguments.top)
            return 0
        old = Side(arguments.old, arguments.top)
        new = Side(arguments.new, arguments.top)
        if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
            raise Failure(f"database units differ ({old.layout.dbu} and {new.layout.dbu} um)")
        reasons = report(old, new, compare(old, new))
    except Failure as error:
        print(f"mask_diff: FAIL cannot run: {error}")
        return 2
    except Exception as error:
        print(f"mask_diff: FAIL cannot run: {type(error).__name__}: {error}")
        return 2
    print(f"mask_diff: compared in {time.time() - start:.0f} s")
    if reasons:
        print(f"mask_diff: FAIL {'; '.join(reasons)}")
        return 1
    print("mask_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
