import os
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = ("DECAP", "FILLER", "TAPCELL")


class CannotRun(Exception):
    pass


def kit_areas():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    areas = {}
    for flavour in ("L", "SL", "R"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.exists(path):
            raise CannotRun(f"no cell LEF {path}")
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


class Netlist:
    """Instances of one flat netlist, with standard cells and macros apart"""

    def __init__(self, path, areas):
        if not os.path.exists(path):
            raise CannotRun(f"no netlist {path}")
        self.path = path
        self.cells = []
        self.macros = {}
        with open(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if not found or found[1] in KEYWORDS:
                    continue
                master, name = found[1], found[2]
                if not KIT_CELL.match(master):
                    self.macros[master] = self.macros.get(master, 0) + 1
                elif not master.startswith(PHYSICAL_ONLY):
                    if master not in areas:
                        raise CannotRun(f"{path}: no area for {master}")
                    self.cells.append((master, name.lstrip("\\"), areas[master]))
        if not self.cells:
            raise CannotRun(f"{path}: no standard cells found")

    def area(self):
        return sum(area for _, _, area in self.cells)
