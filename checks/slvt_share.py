#!/usr/bin/env python3
import sys

from netlist import CannotRun, Netlist, kit_areas

LIMIT_PCT = 32.0                        # the specification's SLVT share of all cells


def slvt_count(netlist):
    return sum(master.endswith("_ASAP7_75t_SL") for master, _, _ in netlist.cells)


def judge(name, slvt, cells):
    share = 100.0 * slvt / cells
    ok = share <= LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} {name:<11} {slvt} SLVT of {cells} cells, {share:.1f}% (at most {LIMIT_PCT:g}%)")
    return ok


def main(tile_path, top_path):
    failed = 0
    try:
        areas = kit_areas()
        tile = Netlist(tile_path, areas)
        failed += not judge("ssa_tile", slvt_count(tile), len(tile.cells))
        top = Netlist(top_path, areas)
        failed += not judge("ssa_engine", slvt_count(top), len(top.cells))

        copies = top.macros.get("ssa_tile", 0)
        if copies == 0:
            raise CannotRun(f"{top_path} holds no ssa_tile")
        print(f"---- engine      {copies} tiles and the top")
        failed += not judge("engine", copies * slvt_count(tile) + slvt_count(top), copies * len(tile.cells) + len(top.cells))
    except (CannotRun, OSError) as error:
        print(f"FAIL cannot run: {error}")
        failed += 1
    print(f"slvt_share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_share.py TILE_NETLIST TOP_NETLIST")
    sys.exit(main(*sys.argv[1:]))
