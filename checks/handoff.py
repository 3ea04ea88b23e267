#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

# PIN SIDES
# Port patterns in the order they are tried, from the plan's floorplan and clocks and the pin
# scripts that place what the plan leaves open (reset, scan and stall).
SIDES = {
    "ssa_tile": [
        ("act_in*", "west"), ("act_out*", "east"),
        ("psum_in*", "north"), ("wgt_in*", "north"), ("psum_out*", "south"), ("wgt_out*", "south"),
        ("stall", "west"), ("clk", "west"), ("scan_*", "west"),
    ],
    "ssa_engine": [
        ("act_*", "west"), ("wgt_*", "north"), ("res_*", "south"), ("ring_*", "east"),
        ("scan_*", "east"), ("clk", "west"), ("rst_n", "west"),
    ],
}

SHOWN = 8                               # findings printed per part, the rest counted

# The kit's extraction rules hold one RC model and the views stage writes no typical SPEF, so the
# typical corner reads the slow file, which holds the same nominal RC.
SPEF_CORNER = {"SS": "SS", "TT": "SS", "FF": "FF"}

# Bound on a Liberty figure against flat timing, either way, in ps. A view's load tables can put
# an output 1.8 ps off the kit's port buffers at the check's load, so a level's own view gets 2 ps.
# The engine's view reads the tile's for its arcs and clock tree through a tile, and gets 2 ps more.
BOUND = {"ssa_tile": 2.0, "ssa_engine": 4.0}


class Check:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def result(self, part, ok, text):
        print(f"handoff {self.level} {part}: {'PASS' if ok else 'FAIL'}, {text}")
        if not ok:
            self.failed.append(part)

    def cannot_run(self, part, text):
        self.result(part, False, f"cannot run: {text}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(f"no file {path}")
    return path


def match(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


# LEF
def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(need(path)) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "rects": []}
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["rects"].append((layer, *map(float, words[1:5])))
            elif words[:2] == ["END", name]:
                name = None
            elif words[0] == "OBS":
                break
    if size is None:
        raise ValueError(f"{path} gives no SIZE")
    return size, pins


def edges_of(rects, size, grain=0.001):
    width, height = size
    found = set()
    for _, x0, y0, x1, y1 in rects:
        if x0 <= grain:
            found.add("west")
        if x1 >= width - grain:
            found.add("east")
        if y0 <= grain:
            found.add("south")
        if y1 >= height - grain:
            found.add("north")
    return found


def check_lef(check, folder):
    path = os.path.join(folder, f"{check.level}.lef")
    try:
        size, pins = read_lef(path)
    except (OSError, ValueError, IndexError) as error:
        check.cannot_run("lef", str(error))
        return
    rules = SIDES[check.level]
    faults = []
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in rules if match(name, pattern)), None)
        found = edges_of(pin["rects"], size)
        if side is None:
            faults.append(f"{name} has no side in the plan")
        elif not pin["rects"]:
            faults.append(f"{name} has no shape")
        elif found != {side}:
            where = " and ".join(sorted(found)) + " edge" if found else "no edge"
            faults.append(f"{name} on {where}, where the plan puts it {side}")
        else:
            counts[side] = counts.get(side, 0) + 1
    for fault in faults[:SHOWN]:
        print(f"handoff {check.level} lef: {fault}")
    summary = ", ".join(f"{side} {counts[side]}" for side in ("west", "north", "east", "south") if side in counts)
    total = sum(counts.values())
    if faults:
        check.result("lef", False, f"{len(faults)} signal pins off their side ({faults[0]}); {total} on their side")
    elif total == 0:
        check.result("lef", False, f"no signal pin in {path}")
    else:
        check.result("lef", True, f"{total} signal pins on their sides ({summary}), outline {size[0]:.3f} x {size[1]:.3f} um")


# STA SESSIONS
def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(args, name, settings):
    if not args.sta.strip():
        return "no timer command", [], "no log"
    os.makedirs(args.work, exist_ok=True)
    settings_file = os.path.join(args.work, f"{name}.settings.tcl")
    with open(settings_file, "w") as out:
        for key, value in settings.items():
            out.write(f"set {key} {value}\n")
    log = os.path.join(args.work, f"{name}.log")
    command = shlex.split(args.sta) + ["checks/handoff.tcl"]
    environment = dict(os.environ, HANDOFF_SETTINGS=settings_file)
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log) as text:
        lines = text.read().splitlines()
    return code, lines, log


def netlists(args, folder):
    files = [need(os.path.join(folder, "final.v"))]
    if args.level == "ssa_engine":
        files.insert(0, need(os.path.join(args.tile_dir, "final.v")))
    return files


# SDC
# Every line that the timer prints while it reads the SDC must be silent of warnings and errors.
def check_sdc(check, args, mode):
    part = f"sdc {mode}"
    try:
        sdc = need(os.path.join(args.dir, f"{args.level}_{mode}.sdc"))
        settings = {"part": "sdc", "corner": "SS", "top": args.level, "netlists": tcl_list(netlists(args, args.dir)), "sdc": sdc}
    except OSError as error:
        check.cannot_run(part, str(error))
        return
    code, lines, log = run_session(args, f"sdc_{mode}", settings)
    try:
        first = lines.index(f"handoff-session: read_sdc {sdc}")
        last = lines.index("handoff-session: read_sdc done")
    except ValueError:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        check.cannot_run(part, f"the SDC was not read to its end (exit {code}, {tail}); see {log}")
        return
    faults = [line for line in lines[first + 1:last] if re.search(r"not found|^\s*(Warning|Error)", line)]
    clocks = [line.split()[0] for line in lines[last + 1:] if re.match(r"^\S+\s+[\d.]+\s", line)]
    for fault in faults[:SHOWN]:
        print(f"handoff {check.level} {part}: {fault}")
    if faults:
        check.result(part, False, f"{len(faults)} warnings while reading {sdc} on the final netlist ({faults[0]})")
    elif code != 0:
        check.cannot_run(part, f"the timer ended with {code}; see {log}")
    else:
        check.result(part, True, f"{sdc} reads on the final netlist with no unmatched object, clocks {' '.join(clocks) or 'none listed'}")


# LIBERTY AGAINST FLAT TIMING
def liberty_ports(path):
    """Ports with a setup arc (inputs) or a rising-edge arc (outputs), and the clock of each."""
    ports = {}
    pin = None
    direction = None
    related = None
    kind = None
    with open(need(path)) as text:
        for line in text:
            if re.match(r"\s*timing\s*\(", line):
                related, kind = None, None
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin, direction, related, kind = found.group(1), None, None, None
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin:
                direction = found.group(1)
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if found:
                related = found.group(1).strip()
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
            if pin and related and kind:
                wanted = {"input": "setup_rising", "output": "rising_edge"}.get(direction)
                if kind == wanted:
                    ports[pin] = (direction, related)
                related, kind = None, None
    return ports


def top_ports(netlist, top):
    """Declarations of the top module's ports, as written in the netlist."""
    with open(netlist) as text:
        body = text.read()
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?);(.*?)\bendmodule\b", body, re.S)
    if not found:
        raise ValueError(f"no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", found.group(2), re.M)
    return [(kind, bits or "", name.strip()) for kind, bits, name in declarations]


def write_wrapper(path, netlist, top):
    declarations = top_ports(netlist, top)
    names = [name for _, _, name in declarations]
    with open(path, "w") as out:
        out.write(f"module handoff_wrapper ({', '.join(names)});\n")
        for kind, bits, name in declarations:
            out.write(f"  {kind} {bits} {name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {top} u_model ({connections});\nendmodule\n")


def liberty_periods(path):
    """minimum_period of each clock pin, in the Liberty's time unit."""
    periods = {}
    pin = None
    kind = None
    with open(need(path)) as text:
        for line in text:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin, kind = found.group(1), None
                continue
            if re.match(r"\s*timing\s*\(", line):
                kind = None
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
            found = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)\s*"\s*\)', line)
            if found and pin and kind == "minimum_period":
                periods[pin] = max(periods.get(pin, float("-inf")), float(found.group(1)))
    return periods


def read_results(path):
    values = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 6:
                values[words[0].strip("{}")] = tuple(words[1:])
    return values


def read_pairs(path):
    pairs = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2:
                pairs[words[0].strip("{}")] = words[1]
    return pairs


def read_clock_sources(path):
    sources = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(\S+)\s+\S+\s+\{?([^}]*)\}?\s*$", line)
            if found:
                for port in found.group(2).split():
                    sources[port.strip("{}")] = found.group(1)
    return sources


# Columns of a session's result line, the arc each pair stands for, and the sign that makes a
# positive difference pessimism of the Liberty.
ARCS = {
    "input": (("setup", 0, +1), ("hold", 2, +1)),
    "output": (("clock-to-output max", 0, +1), ("clock-to-output min", 2, -1)),
}


def check_liberty(check, args):
    corner = args.corner
    part = f"liberty {corner}"
    try:
        liberty = need(os.path.join(args.dir, f"{args.level}_{corner}.lib"))
        spef = need(os.path.join(args.dir, f"{args.level}_{SPEF_CORNER[corner]}.spef"))
        sdc = need(os.path.join(args.dir, f"{args.level}_func.sdc"))
        files = netlists(args, args.dir)
        tile_spef = need(os.path.join(args.tile_dir, f"ssa_tile_{SPEF_CORNER[corner]}.spef")) if args.level == "ssa_engine" else ""
        ports = liberty_ports(liberty)
        liberty_period = liberty_periods(liberty)
    except (OSError, ValueError) as error:
        check.cannot_run(part, str(error))
        return
    if not ports:
        check.cannot_run(part, f"{liberty} has no setup or clock-to-output arc")
        return

    # Shared inputs of both sessions
    ports_file = os.path.join(args.work, "ports.txt")
    clocks_file = os.path.join(args.work, "clocks.txt")
    periods_file = os.path.join(args.work, "periods.txt")
    flat_sdc = os.path.join(args.work, "flat.sdc")
    wrapper = os.path.join(args.work, "wrapper.v")
    os.makedirs(args.work, exist_ok=True)
    with open(ports_file, "w") as out:
        for name, (direction, clock) in sorted(ports.items()):
            out.write(f"{{{name}}} {direction} {clock}\n")
    with open(sdc) as text, open(flat_sdc, "w") as out:
        out.writelines(line for line in text if not re.match(r"\s*set_driving_cell\b", line))
    try:
        write_wrapper(wrapper, files[-1], args.level)
    except (OSError, ValueError) as error:
        check.cannot_run(part, str(error))
        return
    # Global derates of the SDC, without an object list
    derates = []
    with open(sdc) as text:
        for line in text:
            found = re.match(r"\s*set_timing_derate\s+(-(?:early|late)\s+-(?:cell|net)_delay\s+[\d.]+)\s*$", line)
            if found:
                derates.append(found.group(1))
    common = {"top": args.level, "corner": corner, "ports": ports_file, "clocks": clocks_file,
              "periods": periods_file, "transition": args.transition, "load": args.load}

    flat_out = os.path.join(args.work, "flat.txt")
    model_out = os.path.join(args.work, "model.txt")
    for name, settings in (
        ("flat", dict(common, part="flat", netlists=tcl_list(files), spef=spef, tile_spef=tile_spef or "{}",
                      sdc=flat_sdc, out=flat_out)),
        ("model", dict(common, part="model", top="handoff_wrapper", netlists=tcl_list([wrapper]), liberty=liberty,
                       derates=tcl_list(derates), out=model_out)),
    ):
        for stale in (settings["out"], periods_file if name == "flat" else ""):
            if stale and os.path.exists(stale):
                os.remove(stale)
        code, lines, log = run_session(args, name, settings)
        missing = not os.path.exists(settings["out"]) or name == "flat" and not os.path.exists(periods_file)
        if code != 0 or missing:
            tail = next((line for line in reversed(lines) if line.strip()), "no output")
            check.cannot_run(part, f"the {name} session ended with {code} ({tail}); see {log}")
            return
        for line in lines:
            found = re.match(r"handoff-session: insertion (\S+) (\d+) (\S+) (\S+) (\S+)", line)
            if found:
                clock, pins, low, mean, high = found.groups()
                print(f"handoff {check.level} {part}: {clock} reaches {pins} register clock pins in {low} to {high} ps, mean {mean} ps (flat)")

    flat = read_results(flat_out)
    model = read_results(model_out)
    faults = []
    worst = None
    compared = 0
    counts = {}

    def compare(what, kind, liberty_value, flat_value, sign):
        nonlocal worst, compared
        if liberty_value == "none" and flat_value == "none":
            return
        if liberty_value == "none" or flat_value == "none":
            faults.append((float("inf"), f"{what}: Liberty {liberty_value}, flat {flat_value}"))
            return
        difference = sign * (float(liberty_value) - float(flat_value))
        compared += 1
        counts[kind] = counts.get(kind, 0) + 1
        text = f"{what}: Liberty {float(liberty_value):.1f} ps, flat {float(flat_value):.1f} ps, difference {difference:+.1f} ps"
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, text)
        if difference < -args.optimism or difference > args.pessimism:
            faults.append((abs(difference), text))

    for name in sorted(ports):
        if name not in flat or name not in model:
            faults.append((float("inf"), f"{name} missing from a session's results"))
            continue
        for what, first, sign in ARCS[flat[name][0]]:
            for offset, edge in ((0, "rise"), (1, "fall")):
                column = 1 + first + offset
                compare(f"{name} {what} {edge}", what, model[name][column], flat[name][column], sign)

    # The Liberty gives one minimum_period for each clock pin, from the paths between registers
    # that the pin clocks. A positive difference is again pessimism.
    flat_period = read_pairs(periods_file)
    sources = read_clock_sources(clocks_file)
    for pin, clock in sorted(sources.items()):
        value = flat_period.get(clock, "none")
        if value != "none" and float(value) <= 0:
            value = "none"
        compare(f"{pin} minimum_period of {clock}", "minimum_period", liberty_period.get(pin, "none"), value, +1)
    for pin in sorted(set(liberty_period) - set(sources)):
        faults.append((float("inf"), f"{pin} minimum_period: Liberty {liberty_period[pin]}, no clock at that port"))

    faults.sort(key=lambda fault: -fault[0])
    for _, text in faults[:SHOWN]:
        print(f"handoff {check.level} {part}: {text}")
    bounds = f"-{args.optimism:g} to +{args.pessimism:g} ps"
    kinds = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
    if compared == 0:
        check.cannot_run(part, "no arc could be compared")
    elif faults:
        check.result(part, False, f"{len(faults)} arcs outside {bounds}; worst {faults[0][1]}")
    else:
        check.result(part, True, f"{compared} arcs of {len(ports)} ports within {bounds} ({kinds}); worst {worst[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SIDES))
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--tile-dir", default="build/ssa_tile/handoff", help="hand-off folder of the tile, for the engine")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", required=True, help="timer command line")
    parser.add_argument("--parts", default="sdc liberty lef")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--optimism", type=float, help="ps the Liberty may lie under flat timing")
    parser.add_argument("--pessimism", type=float, help="ps the Liberty may lie over flat timing")
    parser.add_argument("--transition", type=float, default=20.0, help="ps, at every input")
    parser.add_argument("--load", type=float, default=5.76, help="fF, at every output")
    parser.add_argument("--corner", default="SS", choices=sorted(SPEF_CORNER), help="corner of the Liberty part")
    parser.add_argument("--timeout", type=int, default=1200, help="s, a session")
    args = parser.parse_args()
    if args.optimism is None:
        args.optimism = BOUND[args.level]
    if args.pessimism is None:
        args.pessimism = BOUND[args.level]

    check = Check(args.level)
    parts = args.parts.split()
    if not parts:
        check.cannot_run("parts", "none named")
    for part in parts:
        if part == "sdc":
            for mode in args.modes.split():
                check_sdc(check, args, mode)
        elif part == "liberty":
            check_liberty(check, args)
        elif part == "lef":
            check_lef(check, args.dir)
        else:
            check.cannot_run(part, "no such part")
    if check.failed:
        print(f"handoff {args.level}: FAIL ({', '.join(check.failed)})")
        return 1
    print(f"handoff {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
