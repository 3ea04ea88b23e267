#!/usr/bin/env python3
import re
import sys

from netlist import CannotRun, Netlist, kit_areas

LIMIT_PCT = 7.0                         # the specification's hold buffer share of cell area

# Hold repair names its cells holdN. Delay cells (HB) under other names count as well, because
# the flow frees them only for hold repair.
HOLD_NAME = re.compile(r"^hold\d+$")


def hold_area(netlist):
    repair = sum(area for master, name, area in netlist.cells if HOLD_NAME.match(name))
    delay = sum(area for master, name, area in netlist.cells if master.startswith("HB") and not HOLD_NAME.match(name))
    return repair, delay


def judge(name, repair, delay, total):
    share = 100.0 * (repair + delay) / total
    ok = share < LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} {name:<11} {repair:.1f} um2 of hold repair and {delay:.1f} um2 of other delay cells "
          f"in {total:.1f} um2 of cells, {share:.2f}% (under {LIMIT_PCT:g}%)")
    return ok


def main(tile_path, top_path):
    failed = 0
    try:
        areas = kit_areas()
        tile = Netlist(tile_path, areas)
        tile_repair, tile_delay = hold_area(tile)
        failed += not judge("ssa_tile", tile_repair, tile_delay, tile.area())
        top = Netlist(top_path, areas)
        top_repair, top_delay = hold_area(top)
        failed += not judge("ssa_engine", top_repair, top_delay, top.area())

        copies = top.macros.get("ssa_tile", 0)
        if copies == 0:
            raise CannotRun(f"{top_path} holds no ssa_tile")
        print(f"---- engine      {copies} tiles and the top")
        failed += not judge("engine", copies * tile_repair + top_repair, copies * tile_delay + top_delay,
                            copies * tile.area() + top.area())
    except (CannotRun, OSError) as error:
        print(f"FAIL cannot run: {error}")
        failed += 1
    print(f"hold_buffers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: hold_buffers.py TILE_NETLIST TOP_NETLIST")
    sys.exit(main(*sys.argv[1:]))
