import fnmatch
import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "SL", "R"]
# Given by klayout -rd
def_file = globals()["def"]
out_file = globals()["out"]
extra_lefs = [os.path.abspath(path) for path in globals().get("lefs", "").split()]
extra_gds = globals().get("gds", "").split()
allowed_empty = globals().get("empty", "").split()

# LEF AND DEF
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The reader would also take every LEF in the DEF's folder, the level's own abstracts among
# them, and it looks for relative paths there, so only the files named here are read.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + extra_lefs
)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each abstract that the DEF reader made from LEF is replaced by the drawn cell of that name.
replaced = set()
for gds_file in [os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours] + extra_gds:
    source = pya.Layout()
    source.read(gds_file)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Every placed master must have a drawing, or the GDS holds an empty box. The masters are read
# from the DEF's components, since the via cells that the reader makes are drawn already.
masters = set()
with open(def_file) as text:
    in_components = False
    for line in text:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"]:
            masters.add(words[2])
# The kit's memories ship no layout, so a level may name masters that stay abstracts.
missing = sorted(name for name in masters - replaced if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty))
for name in missing:
    print(f"merge_gds: no layout for {name}")

layout.write(out_file)
print(f"merge_gds: {len(replaced)} cells drawn, {len(missing)} missing, wrote {out_file}")
if missing:
    raise SystemExit(1)
