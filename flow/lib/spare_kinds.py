#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import OUTPUT_PINS, SKIPPED_PINS, read_netlist

# CONTROL REGISTERS
# A register is control logic of a level when its name matches one of these patterns. The
# logic in front of its data pins counts to the same unit.
CONTROL = {
    "ssa_engine": [
        (r"^u_sequencer\.", "sequencer"),
        (r"^(stall_q|rst_q)", "stall and reset"),
        (r"^u_ring\.u_shifter\.", "ring shifter"),
        (r"^u_ring\.u_core_port\.", "ring core port"),
        (r"^u_accum\.(acc_sat_q|catch_full_q|entry_q|group_done_q|read_pending_q|stage\d_(valid|end|first|last|addr))",
         "accumulator control"),
        (r"^u_accum\.u_fifo\.(count|read_pointer|write_pointer|out_valid_q|space_low_q)", "result control"),
        (r"^u_tag_delay\.", "result control"),
        (r"^u_feeder\.(last_q|tlast_error_q)", "feeder tlast check"),
        (r"^u_feeder\.(write_q|held_q|full_q|gen_stage|u_skid\.(ready_q|head_valid_q|spare_valid_q))", "feeder control"),
        (r"^u_feeder\.gen_band\[\d+\]\.u_band\.(pending_q|select_q|caught_q|caught_bank_q|tag_read_q|tag_data_q)",
         "feeder control"),
        (r"^u_loader\.(tail_q|tail_word_q|head_q|free_q|state_q|load_set_q|load_word_q|release_q|release_pending_q"
         r"|tlast_error_q|pending_q|select_q|caught_q|tag_read_q|tag_data_q|west_valid_q|west_word_q|east_valid_q"
         r"|east_word_q|u_skid\.(ready_q|head_valid_q|spare_valid_q))", "loader control"),
    ],
    "ssa_tile": [
        (r"^gen_row\[\d+\]\.wpipe_q\[6[0-5]\]", "weight load"),
        (r"^gen_row\[\d+\]\.act_q\[3[23]\]", "pass start"),
        (r"\.u_pe\.zero_q", "operand zero"),
    ],
}

# Clock gates whose enable logic is control, by instance name
GATES = [
    (r"u_gate_(row|shadow|active)\.", "row clock-gate enables"),
    (r"u_gate_operand\.", "operand clock-gate enables"),
    (r"u_gate_pipe\.", "pipe clock-gate enables"),
]

# Address and enable pins of the SRAMs, whose logic counts to the unit that owns the SRAM
SRAM_PINS = {"addr_in", "ce_in", "we_in", "raddr_in", "waddr_in", "ren_in", "wen_in"}
SRAM_OWNERS = [(r"^u_feeder\.", "feeder control"), (r"^u_loader\.", "loader control"),
               (r"^u_accum\.", "accumulator control")]

# The stall's buffer tree is its own unit. It starts at the tile's stall port or at the top's
# stall registers.
STALL_START = {"ssa_tile": ("port", "stall"), "ssa_engine": ("register", r"^stall_q")}
REPEATERS = re.compile(r"^(BUF|INV|HB)")
VTS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def master_kind(cell):
    """(function, drive, Vt) of a kit cell, or None for a macro."""
    match = re.match(r"^(.+)_ASAP7_75t_(L|SL|R)$", cell)
    if not match:
        return None
    base, vt = match.groups()
    kind = re.match(r"^(.+?)(x(?:\d+(?:p\d+)?|p\d+)[A-Za-z]*)$", base)
    function, drive = kind.groups() if kind else (base, "")
    return function, drive, VTS[vt]


def kit_bars(kit_tcl):
    text = open(kit_tcl).read()
    match = re.search(r"^set kit_dont_use \{([^}]*)\}", text, re.M)
    if not match:
        sys.exit(f"spare_kinds: no kit_dont_use in {kit_tcl}")
    return match.group(1).split()


def barred(cell, bars):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in bars)


def is_register(cell):
    return cell.split("_ASAP7")[0].startswith(("SDF", "DFF", "DHL", "DLL"))


def is_logic(name, cell):
    """Cells a data cone passes through: gates, buffers and delay cells, not the clock tree."""
    base = cell.split("_ASAP7")[0]
    if master_kind(cell) is None or is_register(cell) or base.startswith(("ICG", "TIE", "DECAP", "FILLER", "TAP")):
        return False
    return not name.startswith(("clkbuf", "clkload", "cts"))


def control_cells(level, instances, outputs):
    """{instance: (unit, role)} for the control registers, clock gates and their logic."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str):
                driver[net] = name

    # Starts of the cones
    cells = {}
    starts = []
    for name, (cell, pins) in instances.items():
        unit = None
        if is_register(cell):
            unit = next((u for pattern, u in CONTROL[level] if re.search(pattern, name)), None)
            role = "register"
        elif cell.startswith("ICG"):
            unit = next((u for pattern, u in GATES if re.search(pattern, name)), None)
            role = "gate"
        if unit:
            cells[name] = (unit, role)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin not in SKIPPED_PINS:
                    starts.append((unit, net))
        if cell.startswith("fake"):
            owner = next((u for pattern, u in SRAM_OWNERS if re.search(pattern, name)), None)
            for pin, net in pins.items():
                if pin in SRAM_PINS and owner:
                    starts.append((owner, net))

    # Stall tree, by repeaters forward from its start
    kind, pattern = STALL_START[level]
    if kind == "port":
        front = [pattern]
    else:
        front = [net for name, (cell, pins) in instances.items() if is_register(cell) and re.search(pattern, name)
                 for pin, net in pins.items() if pin in OUTPUT_PINS]
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for one in (net if isinstance(net, list) else [net]):
                loads[one].append(name)
    seen = set()
    while front:
        net = front.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if name in seen or not is_logic(name, cell) or not REPEATERS.match(cell):
                continue
            seen.add(name)
            cells[name] = ("stall fan-out", "repeater")
            front.extend(n for p, n in pins.items() if p in OUTPUT_PINS)

    # Fan-in cones through logic; a cell shared by units goes to the first that reaches it
    for unit, nets in starts:
        stack = list(nets) if isinstance(nets, list) else [nets]
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or name in cells or not is_logic(name, instances[name][0]):
                continue
            cells[name] = (unit, "logic")
            stack.extend(n for p, n in instances[name][1].items() if p not in OUTPUT_PINS)

    # Logic that also feeds a data register, a macro's data pin or an output port is marked
    # shared, since it would stay in place through a control change.
    stack = [net for name, (cell, pins) in instances.items()
             if name not in cells and (is_register(cell) or master_kind(cell) is None)
             for pin, net in pins.items()
             if pin not in OUTPUT_PINS and pin not in SKIPPED_PINS and pin not in SRAM_PINS and pin != "stall"]
    stack = [one for net in stack for one in (net if isinstance(net, list) else [net])]
    stack += [net for net in driver if re.sub(r"\[\d+\]$", "", net) in outputs]
    seen = set()
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen or not is_logic(name, instances[name][0]):
            continue
        seen.add(name)
        if name in cells and cells[name][1] == "logic":
            cells[name] = (cells[name][0], "shared")
        stack.extend(n for p, n in instances[name][1].items() if p not in OUTPUT_PINS)
    return cells


def histogram(names, instances, bars, title, out):
    counts = collections.Counter(instances[name][0] for name in names)
    by_function = collections.Counter()
    by_vt = collections.Counter()
    allowed = 0
    for cell, count in counts.items():
        kind = master_kind(cell)
        if kind:
            by_function[kind[0]] += count
            by_vt[kind[2]] += count
            allowed += count if not barred(cell, bars) and kind[2] != "RVT" else 0
    total = sum(counts.values())
    print(f"{title}: {total} cells, {allowed} of masters a spare may use", file=out)
    print("  by Vt: " + ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items())), file=out)
    print("  by function: " + ", ".join(f"{function} {count}" for function, count in by_function.most_common()), file=out)
    print(f"  {'master':28s} {'function':10s} {'drive':6s} {'Vt':5s} {'count':>6s}  spare", file=out)
    for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        function, drive, vt = master_kind(cell) or (cell, "", "")
        usable = "no" if barred(cell, bars) or vt == "RVT" else "yes"
        print(f"  {cell:28s} {function:10s} {drive:6s} {vt:5s} {count:6d}  {usable}", file=out)


def command_control(args):
    instances, outputs = read_netlist(args.netlist)
    bars = kit_bars(args.kit)
    cells = control_cells(args.level, instances, outputs)
    with open(args.out, "w") as out:
        for name in sorted(cells):
            unit, role = cells[name]
            out.write(f"{name}\t{instances[name][0]}\t{unit}\t{role}\n")
    report = open(args.report, "w") if args.report else sys.stdout
    units = collections.defaultdict(list)
    for name, (unit, role) in cells.items():
        units[unit].append(name)
    print(f"{args.level}: {len(cells)} control cells in {len(units)} units", file=report)
    for unit in sorted(units):
        roles = collections.Counter(cells[name][1] for name in units[unit])
        print(f"  {unit:28s} " + ", ".join(f"{role} {count}" for role, count in sorted(roles.items())), file=report)
    print(file=report)
    gates = [name for name, (unit, role) in cells.items() if role in ("logic", "repeater")]
    histogram(gates, instances, bars, f"{args.level} control logic of all units, not shared with data", report)
    shared = [name for name, (unit, role) in cells.items() if role == "shared"]
    histogram(shared, instances, bars, f"{args.level} control logic shared with data", report)
    registers = [name for name, (unit, role) in cells.items() if role in ("register", "gate")]
    histogram(registers, instances, bars, f"{args.level} control registers and clock gates", report)
    for unit in sorted(units):
        print(file=report)
        names = [name for name in units[unit] if cells[name][1] in ("logic", "repeater")]
        histogram(names, instances, bars, f"{args.level} {unit} logic", report)
    if args.report:
        report.close()


def def_components(path):
    """{instance: master} of a DEF's COMPONENTS section."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def command_change(args):
    before = def_components(args.start)
    after = def_components(args.final)
    summary = json.load(open(args.summary))
    bars = kit_bars(args.kit)
    fill = re.compile(r"^(FILLER|DECAP|TAP)")
    added = {name: master for name, master in after.items() if name not in before and not fill.match(master)}
    removed = [name for name, master in before.items() if name not in after and not fill.match(master)]
    registers = {name.replace("\\", "") for name in summary["added_registers"]}
    groups = {"gates": [], "registers": [], "repair": []}
    for name in added:
        if name in registers:
            groups["registers"].append(name)
        elif re.match(r"^change_\d+$", name):
            groups["gates"].append(name)
        else:
            groups["repair"].append(name)
    instances = {name: (master, {}) for name, master in added.items()}
    print(f"change: {len(added)} cells added, {len(removed)} removed ({', '.join(removed)})")
    for group, names in groups.items():
        print()
        histogram(names, instances, bars, f"change {group}", sys.stdout)
    print()
    histogram(list(added), instances, bars, "change, all added cells", sys.stdout)
    if args.patch:
        print()
        patch_chains(args.patch)


def patch_chains(path):
    """Deepest chain of new gates in front of each register that the patch feeds."""
    masters = {}
    inputs = collections.defaultdict(list)
    outputs = {}
    ends = []
    for line in open(path):
        words = line.replace("{", " ").replace("}", " ").split()
        if not words:
            continue
        if words[0] == "change_cell":
            masters[words[1]] = words[2]
        elif words[0] in ("change_connect", "change_reconnect"):
            name, pin = words[1:3]
            reference = " ".join(words[4:])
            if name in masters:
                if pin == "Y":
                    outputs[reference] = name
                else:
                    inputs[name].append(reference)
            elif pin == "D":
                ends.append((name, reference))

    def chain(reference):
        gate = outputs.get(reference)
        if gate is None:
            return []
        return max((chain(source) for source in inputs[gate]), key=len, default=[]) + [gate]

    for register, reference in ends:
        gates = chain(reference)
        print(f"deepest chain into {register}: {len(gates)} gates: "
              + " ".join(masters[gate].split("_ASAP7")[0] + ("(SL)" if masters[gate].endswith("_SL") else "") for gate in gates))


def liberty_cells(path, wanted):
    """{cell: (area, mean leakage, leakage with every input low, with every input high)} in the
    file's own units, with its leakage unit. A tied state takes the worst state that matches it."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([^";]+)', text).group(1)
    found = {}
    for name in wanted:
        body = cell_text(text, name)
        if body is None:
            continue
        (_, _, attributes, groups), = liberty_groups(body)
        inputs = {args[0] for kind, args, pin, _ in groups if kind == "pin" and pin.get("direction") == "input"}
        plain = 0.0
        states = collections.defaultdict(float)
        for kind, _, group, _ in groups:
            if kind != "leakage_power":
                continue
            if "when" in group:
                states[group["when"]] += float(group["value"])
            else:
                plain += float(group["value"])
        if not states and plain == 0.0:
            plain = float(attributes.get("cell_leakage_power", 0.0))
        tied = {}
        for level, negated in (("low", True), ("high", False)):
            matching = []
            for when, value in states.items():
                terms = [term.strip().strip("()") for term in when.split("*")]
                if all(term.startswith("!") == negated for term in terms if term.lstrip("!") in inputs):
                    matching.append(value)
            tied[level] = max(matching, default=plain)
        found[name] = (float(attributes["area"]), plain, tied["low"], tied["high"])
    return unit, found


# LIBERTY TABLES
def liberty_groups(text):
    """Nested (name, args, attributes, groups) of a Liberty text."""
    # Some of the kit's files leave the semicolon off a simple attribute (area).
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*?[^;\s])\s*$", r"\1;", re.sub(r"\\\n", " ", text), flags=re.M)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, args, inner_attributes, inner_groups))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes[name] = args
            else:
                position += 1
        return attributes, groups

    return group_body()[1]


def cell_text(text, name):
    start = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not start:
        return None
    depth = 1
    index = start.end()
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return text[start.start():index]


class Table:
    def __init__(self, group, templates):
        name, args, attributes, _ = group
        template = templates.get(args[0], {}) if args else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        first = attributes.get("index_1", template.get("index_1"))
        second = attributes.get("index_2", template.get("index_2"))
        self.first = [float(v) for v in " ".join(first).replace(",", " ").split()]
        self.second = [float(v) for v in " ".join(second).replace(",", " ").split()] if second else [0.0]
        rows = [[float(v) for v in row.replace(",", " ").split()] for row in attributes["values"]]
        self.values = rows if len(rows) == len(self.first) else [rows[0]]

    def at(self, slew, load):
        """Value at an input slew and a load, or at a constrained pin's slew and a clock slew."""
        x, y = (slew, load) if self.variables[0] not in ("total_output_net_capacitance", "related_pin_transition") \
            else (load, slew)

        def span(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

        i0, i1, fx = span(self.first, x)
        j0, j1, fy = span(self.second, y)
        row0 = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * fy
        row1 = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * fy
        return row0 + (row1 - row0) * fx


def liberty_masters(paths, wanted):
    """{master: {"inputs": {pin: cap}, "arcs": [(related pin, delay tables, slew tables)],
    "setups": {pin: setup tables}}} for the wanted masters."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        header = text[:text.find("\n  cell")]
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
            body = match.group(2)
            template = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
            for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body):
                template[key] = [value]
            templates[match.group(1)] = template
        for name in wanted - set(found):
            body = cell_text(text, name)
            if body is None:
                continue
            (_, _, _, groups), = liberty_groups(body)
            inputs = {}
            arcs = []
            setups = {}
            for group in groups:
                kind, args, attributes, inner = group
                if kind != "pin":
                    continue
                if attributes.get("direction") == "input":
                    inputs[args[0]] = float(attributes.get("capacitance", 0.0))
                    setups[args[0]] = [Table(table, templates) for timing in inner
                                       if timing[0] == "timing" and timing[2].get("timing_type") == "setup_rising"
                                       for table in timing[3] if table[0] in ("rise_constraint", "fall_constraint")]
                    continue
                if attributes.get("direction") != "output":
                    continue
                for timing in inner:
                    if timing[0] != "timing" or timing[2].get("timing_type", "combinational") not in (
                            "combinational", "rising_edge", "falling_edge"):
                        continue
                    tables = {table[0]: Table(table, templates) for table in timing[3]}
                    delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                    slews = [tables[key] for key in ("rise_transition", "fall_transition") if key in tables]
                    arcs.append((timing[2].get("related_pin"), delays, slews))
            found[name] = {"inputs": inputs, "arcs": arcs, "setups": setups}
    missing = wanted - set(found)
    if missing:
        sys.exit(f"spare_kinds: not in the Liberty given: {' '.join(sorted(missing))}")
    return found


def stage(master, slew, load, clocked=False):
    """Worst delay and output slew of a master's arcs at an input slew and load."""
    delay = 0.0
    out = 0.0
    for related, delays, slews in master["arcs"]:
        if clocked != (related in ("CLK", "clk")):
            continue
        delay = max([delay] + [table.at(slew, load) for table in delays])
        out = max([out] + [table.at(slew, load) for table in slews])
    return delay, out


def command_reach(args):
    chain = args.chain.split()
    masters = liberty_masters(args.liberty, set(chain + [args.launch, args.buffer]))
    derate = args.derate

    def wire_cap(length):
        return args.cap_base + args.cap_per_um * length * args.detour

    def wire(length, slew):
        routed = length * args.detour
        delay = args.wire_a * routed + args.wire_b * routed * routed
        # The wire's own slope joins the driver's (PERI), with the Elmore delay as its step.
        return delay, (slew ** 2 + (math.log(9) * delay / derate) ** 2) ** 0.5

    # The data time already holds the capture register's setup at the present data slew, so
    # only its growth at the slower slew of the wire back is added.
    def setup(slew):
        return max(table.at(slew, args.clock_slew) for table in masters[args.launch]["setups"]["D"])

    def max_input(master):
        return max(masters[master]["inputs"].values())

    def path(length, buffered, extra=0.0):
        launch, slew = stage(masters[args.launch], args.clock_slew,
                             args.launch_load + wire_cap(length) + max_input(chain[0]), clocked=True)
        out, slew = wire(length, slew)
        total = (launch + out / derate) * derate
        parts = [launch * derate, out]
        for index, name in enumerate(chain):
            last = index == len(chain) - 1
            if not last:
                load = args.cap_base + max_input(chain[index + 1])
            elif buffered:
                load = args.cap_base + max_input(args.buffer)
            else:
                load = wire_cap(length) + args.capture_cap
            delay, slew = stage(masters[name], slew, load)
            parts.append(delay * derate)
            total += delay * derate
        if buffered:
            delay, slew = stage(masters[args.buffer], slew, wire_cap(length) + args.capture_cap)
            parts.append(delay * derate)
            total += delay * derate
        back, slew = wire(length, slew)
        parts.append(back)
        growth = (setup(slew) - setup(args.capture_slew)) * derate
        parts.append(growth)
        return total + back + growth + extra, parts, slew

    budget = args.data_time - args.margin
    print(f"Liberty at SS, derate {derate}, launch clock slew {args.clock_slew:.1f} ps, present launch load "
          f"{args.launch_load:.2f} fF, capture pin {args.capture_cap:.2f} fF")
    print(f"wire {args.cap_per_um:.4f} fF/um + {args.cap_base:.3f} fF, delay {args.wire_a:.5f} L + {args.wire_b:.7f} L^2 ps,"
          f" routed {args.detour:.3f} times the Manhattan length")
    print(f"data time {args.data_time:.1f} ps less margin {args.margin:.1f} ps: {budget:.1f} ps")
    chain_names = " ".join(name.split("_ASAP7")[0] for name in chain)
    print(f"path: {args.launch.split('_ASAP7')[0]} clock to output, wire L, {chain_names}, "
          f"[{args.buffer.split('_ASAP7')[0]}], wire L, setup growth over a data slew of {args.capture_slew:.1f} ps")
    reach = {}
    for buffered in (False, True):
        label = "through the buffer" if buffered else "last gate driving"
        print(f"{label}:")
        print(f"  {'L_um':>5s} {'total_ps':>9s} {'slack_ps':>9s} {'end_slew':>9s}  parts (ps)")
        reach[buffered] = 0
        for length in range(0, 401):
            total, parts, slew = path(length, buffered)
            if budget - total >= 0:
                reach[buffered] = length
            if length % 20 == 0:
                print(f"  {length:5d} {total:9.1f} {budget - total:9.1f} {slew:9.1f}  " + " ".join(f"{part:.1f}" for part in parts))

    # A deeper change is modelled as more delay in the middle of the chain.
    print("reach against logic added to the chain (ps: um with the last gate driving, um through the buffer)")
    cells = []
    for extra in (0, 50, 100, 150, 200, 250):
        limits = [max((length for length in range(0, 401) if path(length, buffered, extra)[0] <= budget), default=0)
                  for buffered in (False, True)]
        cells.append(f"{extra}: {limits[0]}, {limits[1]}")
    print("  " + "; ".join(cells))

    # The tap adds the wire to the launching register's present load, which slows its present
    # paths too.
    present = stage(masters[args.launch], args.clock_slew, args.launch_load, clocked=True)[0] * derate
    print("tap: the launching register's present paths slow by (ps)")
    print("  " + " ".join(f"{length}:{stage(masters[args.launch], args.clock_slew, args.launch_load + wire_cap(length), clocked=True)[0] * derate - present:.1f}"
                          for length in range(0, 201, 20)))
    for slack in args.output_slack:
        limit = max((length for length in range(0, 401) if stage(masters[args.launch], args.clock_slew,
                     args.launch_load + wire_cap(length), clocked=True)[0] * derate - present <= slack - args.margin), default=0)
        print(f"  a register output with {slack:.1f} ps of slack takes a tap up to {limit} um")

    # A splice puts one spare gate into a present path: its driver then drives the wire out, and
    # the spare gate the wire back to the present load.
    gate = masters[chain[-1]]
    short = stage(gate, args.clock_slew, args.cap_base + args.capture_cap)[0] * derate

    def splice(length):
        out_delay, slew = stage(gate, args.clock_slew, wire_cap(length) + max_input(chain[-1]))
        wire_delay, slew = wire(length, slew)
        spare, slew = stage(gate, slew, wire_cap(length) + args.capture_cap)
        back, _ = wire(length, slew)
        return (out_delay + spare) * derate + wire_delay + back - short

    print(f"splice of one {chain[-1].split('_ASAP7')[0]} into a present path, added delay (ps)")
    print("  " + " ".join(f"{length}:{splice(length):.1f}" for length in range(0, 201, 20)))
    for slack in args.endpoint_slack:
        limit = max((length for length in range(0, 401) if splice(length) <= slack - args.margin), default=0)
        print(f"  an endpoint with {slack:.1f} ps of slack takes a splice up to {limit} um")
    print(f"reach: {reach[False]} um with the last gate driving, {reach[True]} um through a spare "
          f"{args.buffer.split('_ASAP7')[0]}")


def command_leakage(args):
    scale = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3}
    wanted = set(args.masters)
    rows = {}
    for path in args.liberty:
        corner = re.search(r"_(SS|TT|FF)_", os.path.basename(path)).group(1)
        unit, found = liberty_cells(path, wanted)
        if unit not in scale:
            sys.exit(f"spare_kinds: leakage unit {unit} of {path} unknown")
        for cell, (area, plain, low, high) in found.items():
            rows.setdefault(cell, {})["area"] = area
            rows[cell][corner] = tuple(value * scale[unit] for value in (plain, low, high))
    missing = wanted - set(rows)
    if missing:
        sys.exit(f"spare_kinds: not in the Liberty given: {' '.join(sorted(missing))}")
    corners = sorted({corner for row in rows.values() for corner in row if corner != "area"}, key="TT SS FF".index)
    header = "".join(f" {corner + ' mean':>9s} {corner + ' low':>8s} {corner + ' high':>8s}" for corner in corners)
    print(f"{'master':28s} {'area um2':>9s}{header}   (leakage in nW; low, high: every input tied so)")
    for cell in args.masters:
        row = rows[cell]
        values = "".join(" {:9.3f} {:8.3f} {:8.3f}".format(*row[corner]) for corner in corners)
        print(f"{cell:28s} {row['area']:9.5f}{values}")


def main():
    parser = argparse.ArgumentParser(description="Cell kinds of a level's control logic and of a change.")
    commands = parser.add_subparsers(dest="command", required=True)
    control = commands.add_parser("control")
    control.add_argument("level", choices=sorted(CONTROL))
    control.add_argument("netlist")
    control.add_argument("--out", required=True, help="TSV of instance, master, unit and role")
    control.add_argument("--report")
    change = commands.add_parser("change")
    change.add_argument("--start", required=True, help="DEF before the change")
    change.add_argument("--final", required=True, help="DEF after the change")
    change.add_argument("--summary", required=True, help="the change's change_patch.json")
    change.add_argument("--patch", help="the change's change_patch.tcl")
    leakage = commands.add_parser("leakage")
    leakage.add_argument("--liberty", action="append", required=True)
    leakage.add_argument("masters", nargs="+")
    reach = commands.add_parser("reach")
    reach.add_argument("--liberty", action="append", required=True)
    reach.add_argument("--chain", required=True, help="masters of the change's logic, in order")
    reach.add_argument("--launch", required=True)
    reach.add_argument("--buffer", required=True)
    for name in ("data-time", "margin", "derate", "clock-slew", "launch-load", "capture-cap", "capture-slew", "cap-per-um", "cap-base",
                 "detour", "wire-a", "wire-b"):
        reach.add_argument("--" + name, type=float, required=True)
    reach.add_argument("--output-slack", type=float, action="append", default=[])
    reach.add_argument("--endpoint-slack", type=float, action="append", default=[])
    for command in (control, change):
        command.add_argument("--kit", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit.tcl"))
    args = parser.parse_args()
    {"control": command_control, "change": command_change, "leakage": command_leakage,
     "reach": command_reach}[args.command](args)


if __name__ == "__main__":
    main()
