#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

SCAN_PINS = {"SE", "SI"}                # spare flops stay off the scan chains
FILL = re.compile(r"^(FILLER|DECAP|TAP)")
SPARE = re.compile(r"^spare_(\w+?)_(\d+)$")


def fail(message):
    sys.exit(f"spare_map: {message}")


def kind_of(master):
    """Function part of a kit cell name (NAND2 of NAND2x1_ASAP7_75t_L)."""
    base = master.split("_ASAP7")[0]
    match = re.match(r"^(.+?)x(\d+(p\d+)?|p\d+)[A-Za-z]*$", base)
    return match.group(1) if match else base


def short(master):
    return master.split("_ASAP7")[0]


def unescape(name):
    return name.replace("\\", "")


def base_name(name):
    return name.split("$")[0]


# LIBERTY
# A line reader that keeps the depth of braces, which the kit's files allow because every group
# opens on its own line.
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False

    @property
    def flop(self):
        return self.sequential and bool(self.clocks) and not self.clock_gate


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                text = line.strip()
                if depth == 1 and text.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    cell = Master(match.group(1))
                    masters[cell.name] = cell
                elif depth == 2 and cell is not None:
                    if text.startswith("pin"):
                        pin = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text).group(1)
                    elif text.startswith(("ff", "latch", "statetable")):
                        cell.sequential = True
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                elif depth == 3 and cell is not None and pin is not None:
                    match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match:
                        key, value = match.groups()
                        if key == "direction" and value == "input":
                            cell.inputs.append(pin)
                        elif key == "direction" and value == "output":
                            cell.outputs.setdefault(pin, None)
                        elif key == "function":
                            cell.outputs[pin] = parse_function(value)
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    for master in masters.values():
        master.inputs.sort()
    return masters


def parse_function(text):
    """Boolean function of a Liberty pin as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        if peek() == "(":
            take()
            inner = sum_of()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
            node = inner
        else:
            word = take()
            node = ("const", int(word)) if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = sum_of()
    if position != len(tokens):
        fail(f"unparsed function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind, body = tree
    if kind == "pin":
        return values[body]
    if kind == "const":
        return mask if body else 0
    parts = [evaluate(node, values, mask) for node in body]
    if kind == "not":
        return mask & ~parts[0]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part if kind == "or" else result ^ part
    return result


def truth_tables(pins):
    """Bit-parallel tables of the pins over all their values, and the all-ones mask."""
    rows = 1 << len(pins)
    mask = (1 << rows) - 1
    values = {}
    for index, pin in enumerate(pins):
        values[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    return values, mask


# BUILDS FROM OTHER KINDS
# A build gives the named function from one or two spares. The arguments follow the spare's input
# pins in name order, and each is an input pin of the cell (named twice, it joins two spare
# inputs), 0 for a pin left on its tie cell, or X for the first spare's output. Every run checks
# each build against the kit cell that it is named for, and a build serves a change cell only when
# it gives exactly that cell's function.
BUILDS = [
    "INV: NAND2(A, A)",
    "INV: NOR2(A, 0)",
    "BUF: AND2(A, A)",
    "BUF: OR2(A, 0)",
    "BUF: XOR2(A, 0)",
    "BUF: INV(A), INV(X)",
    "AND2: AO21(A, B, 0)",
    "AND2: AND4(A, A, B, B)",
    "AND2: NAND2(A, B), INV(X)",
    "AND2: AND3(A, B, B)",
    "AND3: AND4(A, B, C, C)",
    "AND3: AND2(A, B), AND2(C, X)",
    "AND4: AND5(A, B, C, D, D)",
    "AND4: AND3(A, B, C), AND2(D, X)",
    "AND4: AND2(A, B), AND3(C, D, X)",
    "AND4: AND2(A, B), AO32(C, D, X, 0, 0)",
    "AND5: AND4(A, B, C, D), AND2(E, X)",
    "AND5: AND2(D, E), AND4(A, B, C, X)",
    "AND5: AND3(A, B, C), AND3(D, E, X)",
    "OR2: OR3(A, B, 0)",
    "OR2: AO21(A, A, B)",
    "OR2: NOR2(A, B), INV(X)",
    "OR3: OR2(A, B), OR2(C, X)",
    "OR3: OR2(A, B), AO21(C, C, X)",
    "NAND2: AND2(A, B), INV(X)",
    "NOR2: AOI21(A, A, B)",
    "NOR2: OR2(A, B), INV(X)",
    "AO21: AO32(A1, A2, A2, B, B)",
    "AO21: AND2(A1, A2), OR2(B, X)",
    "AO21: AOI21(A1, A2, B), INV(X)",
    "AOI21: AND2(A1, A2), NOR2(B, X)",
    "AOI21: AO21(A1, A2, B), INV(X)",
    "AO22: AO32(A1, A2, A2, B1, B2)",
    "AO22: AND2(A1, A2), AO21(B1, B2, X)",
    "AO32: AND3(A1, A2, A3), AO21(B1, B2, X)",
    "AO32: AND4(A1, A2, A3, A3), AO21(B1, B2, X)",
    "XOR2: NOR2(A, B), AOI21(A, B, X)",
    "XNOR2: NOR2(A, B), AO21(A, B, X)",
]


def parse_build(text):
    label, body = text.split(":", 1)
    spares = [(kind, [word.strip() for word in args.split(",")])
              for kind, args in re.findall(r"(\w+)\(([^)]*)\)", body)]
    return label.strip(), spares


def build_table(spares, masters, pins):
    """Truth table of a build over the cell's input pins, or None where a pin is missing."""
    values, mask = truth_tables(pins)
    values["0"] = 0
    for kind, args in spares:
        master = masters[kind]
        if len(args) != len(master.inputs) or any(arg not in values for arg in args):
            return None
        inputs = dict(zip(master.inputs, (values[arg] for arg in args)))
        values["X"] = evaluate(next(iter(master.outputs.values())), inputs, mask)
    return values["X"]


def cell_table(master):
    values, mask = truth_tables(master.inputs)
    return evaluate(next(iter(master.outputs.values())), values, mask)


def check_builds(masters):
    """Every build against the kit cell of the function it is named for."""
    by_kind = {}
    for name in sorted(masters):
        master = masters[name]
        if len(master.outputs) == 1 and next(iter(master.outputs.values())) is not None and not master.sequential:
            by_kind.setdefault(kind_of(name), master)
    for text in BUILDS:
        label, spares = parse_build(text)
        if label not in by_kind or any(kind not in by_kind for kind, _ in spares):
            fail(f"build '{text}' names a kind that the Liberty given lacks")
        target = by_kind[label]
        if build_table(spares, by_kind, target.inputs) != cell_table(target):
            fail(f"build '{text}' does not give the function of {target.name}")


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Components and pins of a DEF, in micrometres, with the instance pins that its nets join."""

    def __init__(self, path, nets_of=None):
        text = open(path).read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not match:
            fail(f"no units in {path}")
        unit = float(match.group(1))
        self.path = path
        self.bases = None
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if place:
                self.components[unescape(name)] = (master, int(place.group(2)) / unit, int(place.group(3)) / unit,
                                                   place.group(4))
        self.pins = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET([^;]*);", section(text, "PINS", path), re.M):
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if place:
                self.pins[unescape(match.group(1))] = (int(place.group(2)) / unit, int(place.group(3)) / unit)
        # Only the pins of the instances asked for are kept, since the nets are most of the file.
        self.joined = collections.defaultdict(set)
        if nets_of is not None:
            for match in re.finditer(r"\(\s*(%s\S*)\s+(\S+)\s*\)" % nets_of, section(text, "NETS", path)):
                self.joined[unescape(match.group(1))].add(match.group(2))

    def centre(self, name, sizes):
        master, x, y, orient = self.components[name]
        if master not in sizes:
            fail(f"no size of {master} ({name}) in the LEF given")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def find(self, name):
        """The component of this name, or of the same register name with another suffix."""
        if name in self.components:
            return name
        if self.bases is None:
            self.bases = collections.defaultdict(list)
            for other in self.components:
                if "$" in other:
                    self.bases[base_name(other)].append(other)
        matches = self.bases.get(base_name(name), [])
        return matches[0] if len(matches) == 1 else None


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        fail(f"no {name} section in {path}")
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end]


# VERILOG
class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                names = re.sub(r"\[[^\]]*\]", "", statement[len(word):]).split(",")
                (self.inputs if word == "input" else self.outputs).update(unescape(n).strip() for n in names)
                continue
            if word == "assign":
                fail(f"{path} joins nets by assign, which is not followed: {statement[:100]}")
            if word in ("wire", "inout"):
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unparsed netlist statement in {path}: {statement[:100]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                connections[pin] = [unescape(n).strip() for n in net.strip("{}").split(",")] if net.startswith("{") \
                    else unescape(net).strip()
            self.instances[unescape(name).strip()] = (master, connections)

    def index(self, masters):
        """Driver and loads of every net, by the Liberty's pin directions."""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = masters.get(master)
            for pin, net in pins.items():
                if isinstance(net, list) or not net:
                    continue
                if cell and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def input_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.inputs

    def output_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.outputs


# CHANGE FILE
# Lines, tab separated:
#   cell NAME MASTER ROLE [ANCHOR]      ANCHOR: an instance of the pool's design at whose place the cell is wanted
#   pin CELL PIN NET
#   join NET INSTANCE PIN RULE          an instance pin of the pool's design on the net
#   port NET PORT RULE
#   point NET X_UM Y_UM RULE            a place in the pool's layout, for a connection with no instance there
#   clock CELL PIN CLOCK                the clock a flop needs, tapped where the change is made
class Change:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.places = collections.defaultdict(list)
        self.clocks = {}

    def write(self, path, notes):
        with open(path, "w") as out:
            for note in notes:
                out.write(f"# {note}\n")
            for name, (master, role, anchor) in self.cells.items():
                out.write("\t".join(["cell", name, master, role] + ([anchor] if anchor else [])) + "\n")
            for name, pins in self.pins.items():
                for pin, net in sorted(pins.items()):
                    out.write(f"pin\t{name}\t{pin}\t{net}\n")
            for net, entries in self.places.items():
                for entry in entries:
                    out.write("\t".join([entry[0], net] + [str(word) for word in entry[1:]]) + "\n")
            for (name, pin), clock in self.clocks.items():
                out.write(f"clock\t{name}\t{pin}\t{clock}\n")

    @classmethod
    def read(cls, path):
        change = cls()
        for number, line in enumerate(open(path), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "cell" and len(words) in (4, 5):
                change.cells[words[1]] = (words[2], words[3], words[4] if len(words) == 5 else None)
            elif kind == "pin" and len(words) == 4:
                change.pins[words[1]][words[2]] = words[3]
            elif (kind == "join" and len(words) == 5) or (kind == "port" and len(words) == 4):
                change.places[words[1]].append(tuple([kind] + words[2:]))
            elif kind == "point" and len(words) == 5:
                change.places[words[1]].append(("point", float(words[2]), float(words[3]), words[4]))
            elif kind == "clock" and len(words) == 4:
                change.clocks[(words[1], words[2])] = words[3]
            else:
                fail(f"{path}:{number}: unknown line '{line.strip()}'")
        for name in change.pins:
            if name not in change.cells:
                fail(f"{path}: pins of {name}, which has no cell line")
        return change


def single_input(masters, master):
    cell = masters.get(master)
    return cell is not None and len(cell.inputs) == 1 and not cell.sequential and len(cell.outputs) == 1


def clock_root(netlist, masters, net):
    """Port or clock gate at the root of a clock net, through the tree's buffers and inverters."""
    for _ in range(200):
        source = netlist.driver.get(net)
        if netlist.input_port(net) or source is None:
            return net
        name, _ = source
        master, pins = netlist.instances[name]
        if not single_input(masters, master):
            return name
        net = pins[masters[master].inputs[0]]
    return net


def trace_back(netlist, masters, net):
    """Register or port that drives the net through buffers and inverters."""
    for _ in range(100):
        if netlist.input_port(net):
            return ("port", net)
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master, pins = netlist.instances[name]
        if masters[master].sequential:
            return ("register", name, pin)
        if not single_input(masters, master):
            return None
        net = pins[masters[master].inputs[0]]
    return None


def trace_forward(netlist, masters, net):
    """Registers that the net reaches through buffers and inverters, by their data pins."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            cell = masters.get(master)
            if cell is None:
                continue
            if cell.sequential:
                if pin not in cell.clocks and pin not in SCAN_PINS:
                    found.add((name, pin))
            elif single_input(masters, master):
                stack.extend(n for p, n in pins.items() if p in cell.outputs)
    return found


# LOCATING CONNECTIONS
def external_pins(netlist, masters, change_cells, name, pin, net):
    """Instance pins and ports outside the change that locate one pin of a change cell."""
    cell = masters[netlist.instances[name][0]]
    found = []
    if pin in cell.outputs:
        for load, load_pin in netlist.loads.get(net, []):
            load_cell = masters.get(netlist.instances[load][0])
            if load in change_cells or (load_cell and load_cell.sequential and load_pin in SCAN_PINS):
                continue
            found.append((load, load_pin))
        if netlist.output_port(net):
            found.append(("port", net))
    else:
        source = netlist.driver.get(net)
        if source and source[0] not in change_cells:
            found.append(source)
        elif source is None and netlist.input_port(net):
            found.append(("port", net))
        elif source is None:
            found += [(other, other_pin) for other, other_pin in netlist.loads.get(net, [])
                      if netlist.instances[other][0] not in masters]
    return found


def locate(netlist, masters, pool, before, sizes, net, instance, pin):
    """(kind, fields...) of one outside connection in the pool's layout, with the rule used."""
    if instance == "port":
        if pin not in pool.pins:
            fail(f"port {pin} is not in {pool.path}")
        return ("port", pin, "port of the same name")
    master, pins = netlist.instances[instance]
    cell = masters.get(master)
    if cell is None or cell.sequential:
        match = pool.find(instance)
        if match is None:
            fail(f"{instance} ({master}) has no instance of its name in {pool.path}")
        what = "macro" if cell is None else "clock gate" if cell.clock_gate else "register"
        return ("join", match, pin, f"{what} of the same name")

    # Unnamed gate: the register or port that feeds it through buffers, then the one register that
    # it feeds, then its own place in the earlier layout.
    if pin in cell.outputs:
        start = pins[cell.inputs[0]] if single_input(masters, master) else None
    else:
        start = net
    if start is not None:
        source = trace_back(netlist, masters, start)
        if source and source[0] == "port" and source[1] in pool.pins:
            return ("port", source[1], f"{instance} is fed by port {source[1]}")
        if source and source[0] == "register":
            match = pool.find(source[1])
            if match:
                return ("join", match, source[2], f"{instance} is fed by register {base_name(source[1])}")
    outputs = [n for p, n in pins.items() if p in cell.outputs]
    reached = set()
    for output in outputs:
        reached |= trace_forward(netlist, masters, output)
    registers = {name for name, _ in reached}
    if len(registers) == 1:
        register, register_pin = next(iter(reached))
        match = pool.find(register)
        if match:
            return ("join", match, register_pin, f"{instance} feeds register {base_name(register)}")
    if before is not None and instance in before.components:
        x, y = before.centre(instance, sizes)
        return ("point", round(x, 3), round(y, 3), f"place of {instance} in the earlier layout")
    fail(f"no rule locates {instance} ({master}) on net {net}")


def command_changed(args):
    masters = read_liberty(args.liberty)
    sizes = read_sizes(args.lef)
    before = Layout(args.before)
    after = Layout(args.after)
    pool = Layout(args.pool)
    netlist = Netlist(args.netlist)
    netlist.index(masters)

    # ADDED CELLS
    added = {name: entry[0] for name, entry in after.components.items()
             if name not in before.components and not FILL.match(entry[0]) and not SPARE.match(name)}
    removed = sorted(name for name, entry in before.components.items()
                     if name not in after.components and not FILL.match(entry[0]))
    gates = set()
    if args.patch:
        for line in open(args.patch):
            words = line.split()
            if words[:1] == ["change_cell"]:
                gates.add(words[1])
        missing = gates - set(added)
        if missing:
            fail(f"cells of {args.patch} not added in {args.after}: {' '.join(sorted(missing))}")
    change = Change()
    for name in sorted(added, key=natural):
        if name not in netlist.instances:
            fail(f"{name} is in {args.after} but not in {args.netlist}")
        master = added[name]
        cell = masters.get(master)
        if cell is None:
            fail(f"no Liberty of {master} ({name})")
        if cell.sequential:
            role = "register"
        elif not args.patch or name in gates:
            role = "gate"
        else:
            role = "repair"
        anchor = pool.find(name) if cell.sequential else None
        change.cells[name] = (master, role, anchor)

    # CONNECTIONS
    rules = connect(change, netlist, masters,
                    lambda net, instance, pin: locate(netlist, masters, pool, before, sizes, net, instance, pin))
    notes = [f"change of {args.after} against {args.before}, located in {args.pool}",
             f"{len(added)} cells added, {len(removed)} removed ({' '.join(removed)})"]
    change.write(args.out, notes)

    roles = collections.Counter(role for _, role, _ in change.cells.values())
    counts = ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
    print(f"changed: {len(added)} cells added ({counts}), {len(removed)} removed ({' '.join(removed)})")
    for name, (master, role, anchor) in change.cells.items():
        if anchor:
            print(f"  {name} is wanted at {anchor} of the pool's design, a register of the same name")
    print_rules(rules)


def command_patch(args):
    """The change of a patch of the change stage, its outside connections at the pins that it names."""
    change = Change()
    reference = re.compile(r"^(net|pin|port) \{([^}]*)\}(?: \{([^}]*)\})?$")
    words = re.compile(r"^(change_cell|change_register|change_connect|change_reconnect|change_remove) (.*)$")

    def net_of(text, number):
        match = reference.match(text)
        if not match:
            fail(f"{args.patch}:{number}: unknown reference '{text}'")
        kind, first, second = match.groups()
        if kind == "net":
            return first, None
        if kind == "port":
            return f"port:{first}", ("port", first, "port")
        return f"{first}/{second}", ("join", first, second, "tapped")

    for number, line in enumerate(open(args.patch), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = words.match(line)
        if not match:
            fail(f"{args.patch}:{number}: unknown line '{line}'")
        command, rest = match.groups()
        if command == "change_cell":
            name, master = rest.split()
            change.cells[name] = (master, "gate", None)
        elif command == "change_register":
            found = re.match(r"^\{([^}]*)\} (\S+) (\S+)$", rest)
            if not found:
                fail(f"{args.patch}:{number}: unknown register line '{line}'")
            name, master, clock = found.groups()
            change.cells[name] = (master, "register", None)
            change.clocks[(name, "CLK")] = clock
        elif command == "change_connect":
            found = re.match(r"^\{?([^ }]*)\}? (\S+) (.*)$", rest)
            name, pin, text = found.groups()
            net, place = net_of(text, number)
            change.pins[name][pin] = net
            if place and place not in change.places[net]:
                change.places[net].append(place)
        elif command == "change_reconnect":
            found = re.match(r"^\{([^}]*)\} \{([^}]*)\} (.*)$", rest)
            if not found:
                fail(f"{args.patch}:{number}: unknown reconnect line '{line}'")
            name, pin, text = found.groups()
            net, place = net_of(text, number)
            entry = ("join", name, pin, "rewired input")
            if entry not in change.places[net]:
                change.places[net].append(entry)
            if place and place not in change.places[net]:
                change.places[net].append(place)
    for name in change.pins:
        if name not in change.cells:
            fail(f"{args.patch}: pins of {name}, which has no cell line")
    change.write(args.out, [f"change of {args.patch}"])
    roles = collections.Counter(role for _, role, _ in change.cells.values())
    print(f"patch: {len(change.cells)} cells (" + ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
          + f"), {sum(len(entries) for entries in change.places.values())} outside connections")


def connect(change, netlist, masters, place):
    """Pins of the change's cells, each outside connection placed by the rule given."""
    rules = []
    for name in change.cells:
        master, pins = netlist.instances[name]
        cell = masters[master]
        for pin, net in sorted(pins.items()):
            if pin in SCAN_PINS and cell.sequential:
                continue
            if pin in cell.clocks:
                change.clocks[(name, pin)] = clock_root(netlist, masters, net)
                continue
            change.pins[name][pin] = net
            for instance, other_pin in external_pins(netlist, masters, change.cells, name, pin, net):
                entry = place(net, instance, other_pin)
                if entry not in change.places[net]:
                    change.places[net].append(entry)
                    rules.append((net, other_pin if instance == "port" else f"{instance}/{other_pin}", entry))
    return rules


def print_rules(rules):
    print(f"{len(rules)} outside connections located:")
    print(f"  {'net':16s} {'connection':58s} {'in the pool':44s} rule")
    for net, label, entry in rules:
        where = f"{entry[1]}/{entry[2]}" if entry[0] == "join" else entry[1] if entry[0] == "port" else \
            f"({entry[1]:.1f}, {entry[2]:.1f})"
        print(f"  {net:16s} {label:58s} {where:44s} {entry[-1]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# CONE OF A CONTROL REGISTER
def fanout_free_cone(netlist, masters, nets, inside):
    """Logic in front of the nets whose every load is in the cone, the ends or the cells given."""
    candidates = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None:
            continue
        name = source[0]
        master, pins = netlist.instances[name]
        cell = masters.get(master)
        if name in candidates or cell is None or cell.sequential or not cell.inputs or name.startswith(("clk", "cts")):
            continue
        candidates.add(name)
        stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates):
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if pin not in masters[master].outputs:
                    continue
                if any(load not in candidates and load not in inside for load, _ in netlist.loads.get(net, [])) \
                        or netlist.output_port(net):
                    candidates.discard(name)
                    changed = True
                    break
    return candidates


def command_cone(args):
    masters = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    netlist.index(masters)
    change = Change()
    ends = []
    roots = set()
    for name in args.register:
        if name not in netlist.instances:
            fail(f"no register {name} in {args.netlist}")
        master, pins = netlist.instances[name]
        cell = masters[master]
        if not cell.flop:
            fail(f"{name} ({master}) is not a flip-flop")
        roots.add(name)
        ends += [net for pin, net in pins.items()
                 if pin in cell.inputs and pin not in cell.clocks and pin not in SCAN_PINS]
    for text in args.pin:
        name, _, pin = text.rpartition("/")
        if name not in netlist.instances or pin not in netlist.instances[name][1]:
            fail(f"no pin {text} in {args.netlist}")
        ends.append(netlist.instances[name][1][pin])
    cone = fanout_free_cone(netlist, masters, ends, roots | {text.rpartition("/")[0] for text in args.pin})

    for name in sorted(roots, key=natural):
        change.cells[name] = (netlist.instances[name][0], "register", name)
    for name in sorted(cone, key=natural):
        change.cells[name] = (netlist.instances[name][0], "gate", None)
    rules = connect(change, netlist, masters, lambda net, instance, pin: ("port", pin, "same port")
                    if instance == "port" else ("join", instance, pin, "same instance"))
    notes = [f"cone of {' '.join(args.register + args.pin)} in {args.netlist}, taken as new"]
    change.write(args.out, notes)
    kinds = collections.Counter(kind_of(change.cells[name][0]) for name in cone)
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"cone: {len(roots)} registers and {len(cone)} gates ({counts})")
    for name, (master, role, _) in change.cells.items():
        print(f"  {role:9s} {name:44s} {master}")
    print_rules(rules)


# POOL
def read_plan(path):
    plan = {"reach": None, "kinds": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "reach_um" and len(words) == 2:
            plan["reach"] = float(words[1])
        elif words[0] == "spare" and len(words) == 3:
            plan["kinds"].append((words[1], int(words[2])))
        elif words[0] in ("pitch_um", "tie", "tie_fanout") and len(words) == 2:
            plan[words[0]] = words[1]
        else:
            fail(f"{path}:{number}: unknown plan line '{line.strip()}'")
    if plan["reach"] is None or not plan["kinds"]:
        fail(f"{path} gives no reach_um or no spare kinds")
    return plan


class Spare:
    def __init__(self, name, master, cluster, x, y):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.x = x
        self.y = y
        self.owner = None


def pool_from_layout(layout, sizes, masters):
    """Free spares of a layout, and the count of every spare by master and by cluster."""
    spares = []
    used = 0
    counts = collections.Counter()
    clusters = set()
    for name, (master, _, _, _) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cell = masters.get(master)
        if cell is None:
            fail(f"no Liberty of the spare master {master}")
        counts[master] += 1
        clusters.add(match.group(1))
        # A spare whose output joins a net was taken by an earlier change.
        if layout.joined.get(name, set()) & set(cell.outputs):
            used += 1
            continue
        x, y = layout.centre(name, sizes)
        spares.append(Spare(name, master, match.group(1), x, y))
    return spares, used, counts, len(clusters)


def pool_from_plan(plan, path):
    spares = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "cluster" or len(words) != 4:
            fail(f"{path}:{number}: unknown cluster line '{line.strip()}'")
        index = 0
        for master, count in plan["kinds"]:
            for _ in range(count):
                spares.append(Spare(f"spare_{words[1]}_{index}", master, words[1], float(words[2]), float(words[3])))
                index += 1
    return spares


# ASSIGNMENT
def distance(spare, point):
    return abs(spare.x - point[0]) + abs(spare.y - point[1])


class Option:
    def __init__(self, rank, kinds, text):
        self.rank = rank                # 0 same function, 1 one spare of another kind, 2 two spares
        self.kinds = kinds              # function kinds of the spares (INV, AO21)
        self.text = text


def options_of(change, masters, pool_masters):
    """The ways the pool can implement each change cell."""
    kind_masters = {kind_of(master): masters[master] for master in pool_masters}
    options = {}
    for name, (master, _, _) in change.cells.items():
        cell = masters[master]
        found = []
        kinds = sorted({kind_of(m) for m in pool_masters if masters[m].clock_gate and cell.clock_gate
                        or masters[m].flop and cell.flop})
        if cell.sequential:
            found += [Option(0, [kind], "scan flop" if cell.flop else "same function") for kind in kinds]
        elif len(cell.outputs) == 1 and next(iter(cell.outputs.values())) is not None:
            table = cell_table(cell)

            # Pins on one net only take equal values, so rows where they differ need no match
            # (AO32 with A2 and A3 joined is AO22).
            values, care = truth_tables(cell.inputs)
            joined = collections.defaultdict(list)
            for pin in cell.inputs:
                joined[change.pins[name].get(pin, pin)].append(pin)
            for pins in joined.values():
                for pin in pins[1:]:
                    care &= ~(values[pins[0]] ^ values[pin])
            for kind, spare in sorted(kind_masters.items()):
                if spare.sequential or spare.inputs != cell.inputs or len(spare.outputs) != 1:
                    continue
                if (cell_table(spare) ^ table) & care == 0:
                    found.append(Option(0, [kind], "same function"))
            for text in BUILDS:
                label, spares = parse_build(text)
                if any(kind not in kind_masters for kind, _ in spares):
                    continue
                if len(spares) == 1 and any(option.kinds == [spares[0][0]] for option in found):
                    continue
                result = build_table(spares, kind_masters, cell.inputs)
                if result is None or (result ^ table) & care:
                    continue
                rank = 1 if len(spares) == 1 else 2
                found.append(Option(rank, [kind for kind, _ in spares], text.split(":", 1)[1].strip()))
        options[name] = found
    return options


def solve_targets(change, points, fixed):
    """Wanted place of each cell: the mean of its connections' places, with the unplaced cells
    moved to the mean of theirs until the places settle."""
    neighbours = collections.defaultdict(list)
    on_net = collections.defaultdict(list)
    for name, pins in change.pins.items():
        for net in set(pins.values()):
            on_net[net].append(name)
    for net, names in on_net.items():
        for name in names:
            neighbours[name] += [("point", point) for point in points.get(net, [])]
            neighbours[name] += [("cell", other) for other in names if other != name]
    targets = dict(fixed)
    free = [name for name in change.cells if name not in fixed]
    for _ in range(2000):
        moved = 0.0
        for name in free:
            places = [value if kind == "point" else targets.get(value) for kind, value in neighbours[name]]
            places = [place for place in places if place is not None]
            if not places:
                continue
            x = sum(place[0] for place in places) / len(places)
            y = sum(place[1] for place in places) / len(places)
            old = targets.get(name)
            moved = max(moved, abs(x - old[0]) + abs(y - old[1]) if old else float("inf"))
            targets[name] = (x, y)
        if moved < 1e-4:
            break
    return targets


# A cell takes a spare of its own function where one is free within reach, then one spare of
# another kind, then two spares. Within each, the nearest pair of cell and spare goes first.
def assign_stage(names, options, targets, spares, reach, result, rank_um=None):
    by_kind = collections.defaultdict(list)
    for spare in spares:
        by_kind[kind_of(spare.master)].append(spare)

    # One spare, by rank, nearest first
    edges = []
    for name in names:
        if name not in targets:
            continue
        for option in options[name]:
            if len(option.kinds) != 1:
                continue
            for spare in by_kind[option.kinds[0]]:
                gap = distance(spare, targets[name])
                if gap <= reach:
                    edges.append((option.rank, gap, name, spare.name, option, spare))
    if rank_um is None:
        edges.sort(key=lambda edge: edge[:4])
    else:
        edges.sort(key=lambda edge: (edge[0] * rank_um + edge[1],) + edge[2:4])
    for rank, gap, name, _, option, spare in edges:
        if name in result or spare.owner is not None:
            continue
        spare.owner = name
        result[name] = (option, [spare])

    # A cell left without takes a spare from another cell that has one more to go to.
    reachable = collections.defaultdict(list)
    for rank, gap, name, _, option, spare in edges:
        reachable[name].append((option, spare))

    def augment(name, seen):
        for option, spare in reachable[name]:
            if spare.name in seen:
                continue
            seen.add(spare.name)
            if spare.owner is None or augment(spare.owner, seen):
                spare.owner = name
                result[name] = (option, [spare])
                return True
        return False

    for name in names:
        if name not in result and reachable[name]:
            augment(name, set())

    # Two spares, the cell whose best pair is nearest first
    waiting = [name for name in names if name not in result and name in targets]
    while waiting:
        best = None
        for name in waiting:
            for option in options[name]:
                if len(option.kinds) != 2:
                    continue
                first, second = ([spare for spare in by_kind[kind]
                                  if spare.owner is None and distance(spare, targets[name]) <= reach]
                                 for kind in option.kinds)
                for one in first:
                    for two in second:
                        if one is two:
                            continue
                        key = (max(distance(one, targets[name]), distance(two, targets[name])),
                               abs(one.x - two.x) + abs(one.y - two.y), name)
                        if best is None or key < best[0]:
                            best = (key, name, option, [one, two])
        if best is None:
            break
        _, name, option, pair = best
        for spare in pair:
            spare.owner = name
        result[name] = (option, pair)
        waiting.remove(name)


def command_assign(args):
    plan = read_plan(args.plan)
    reach = args.reach if args.reach is not None else plan["reach"]
    change = Change.read(args.change)
    sizes = read_sizes(args.lef)
    layout = Layout(args.pool, nets_of="spare_")
    pool_masters = sorted({master for master, _ in plan["kinds"]})
    wanted = {master for master, _, _ in change.cells.values()} | set(pool_masters)
    masters = read_liberty(args.liberty)
    missing = wanted - set(masters)
    if missing:
        fail(f"no Liberty of {' '.join(sorted(missing))}")
    differences = []
    if args.clusters:
        spares = pool_from_plan(plan, args.clusters)
        used = 0
        source = f"the plan's clusters ({args.clusters}), every spare at its cluster's centre"
    else:
        spares, used, counts, clusters = pool_from_layout(layout, sizes, masters)
        source = f"the spares of {args.pool}"
        pool_masters = sorted(counts)
        planned = collections.Counter({master: count * clusters for master, count in plan["kinds"]})
        for master in sorted(set(planned) | set(counts)):
            if planned[master] != counts[master]:
                differences.append(f"{short(master)} {counts[master]} against {planned[master]} planned")
    if not spares:
        fail(f"no free spare in {source}")

    # PLACES OF THE OUTSIDE CONNECTIONS
    points = collections.defaultdict(list)
    for net, entries in change.places.items():
        for entry in entries:
            if entry[0] == "join":
                name = layout.find(entry[1])
                if name is None:
                    fail(f"{entry[1]} of net {net} is not in {args.pool}")
                points[net].append(layout.centre(name, sizes))
            elif entry[0] == "port":
                if entry[1] not in layout.pins:
                    fail(f"port {entry[1]} of net {net} is not in {args.pool}")
                points[net].append(layout.pins[entry[1]])
            else:
                points[net].append((entry[1], entry[2]))
    anchors = {}
    for name, (master, role, anchor) in change.cells.items():
        if anchor:
            found = layout.find(anchor)
            if found is None:
                fail(f"anchor {anchor} of {name} is not in {args.pool}")
            anchors[name] = layout.centre(found, sizes)

    # STAGES
    # Cells wanted at a place of their own go first. The others then follow their connections,
    # with those cells at the spares they took.
    check_builds(masters)
    options = options_of(change, masters, pool_masters)
    result = {}
    first = [name for name in change.cells if name in anchors]
    assign_stage(first, options, anchors, spares, reach, result, args.rank_um)
    fixed = {}

    def fix(names, wanted):
        for name in names:
            if name in result:
                taken = result[name][1]
                fixed[name] = (sum(s.x for s in taken) / len(taken), sum(s.y for s in taken) / len(taken))
            else:
                fixed[name] = wanted[name]

    fix(first, anchors)
    if args.registers_first:
        # Flops go first, from their connections, and the gate that drives a register's input is
        # wanted at that register, so that the last stage of each changed path is short.
        registers = [name for name, (_, role, _) in change.cells.items() if role == "register" and name not in fixed]
        targets = solve_targets(change, points, fixed)
        assign_stage(registers, options, targets, spares, reach, result, args.rank_um)
        fix(registers, targets)
        drivers = {}
        for net, entries in change.places.items():
            for entry in entries:
                if entry[0] == "join" and entry[3] == "rewired input":
                    name = layout.find(entry[1])
                    if name is not None:
                        drivers[net] = layout.centre(name, sizes)
        for name in registers:
            for pin, net in change.pins[name].items():
                if pin == "D" and name in fixed:
                    drivers[net] = fixed[name]
        driving = {}
        for name, pins in change.pins.items():
            if name in fixed:
                continue
            for pin, net in pins.items():
                if pin in ("Y", "QN") and net in drivers:
                    driving[name] = drivers[net]
        assign_stage(list(driving), options, driving, spares, reach, result, args.rank_um)
        fix(list(driving), driving)
        first = list(fixed)
        anchors = dict(fixed)
    targets = solve_targets(change, points, fixed)
    for name in first:
        targets[name] = anchors[name]
    rest = [name for name in change.cells if name not in fixed]
    assign_stage(rest, options, targets, spares, reach, result, args.rank_um)

    # SPANS
    # The longest wire of each cell once every cell sits at its spare: from its spare to each
    # place on its nets.
    at = {name: [(s.x, s.y) for s in taken] for name, (_, taken) in result.items()}
    on_net = collections.defaultdict(list)
    for name, pins in change.pins.items():
        for net in set(pins.values()):
            on_net[net].append(name)
    spans = {}
    for name in result:
        ends = []
        for net in set(change.pins[name].values()):
            ends += points.get(net, [])
            for other in on_net[net]:
                if other != name:
                    ends += at.get(other, [targets[other]] if other in targets else [])
        spans[name] = max((abs(x - ex) + abs(y - ey) for x, y in at[name] for ex, ey in ends), default=0.0)

    # TABLE
    rows = []
    for name, (master, role, anchor) in change.cells.items():
        target = targets.get(name)
        if name in result:
            option, taken = result[name]
            gap = max(distance(spare, target) for spare in taken)
            build = option.text
            rows.append([name, master, role, ",".join(s.name for s in taken), ",".join(s.master for s in taken),
                         build, f"{target[0]:.1f}", f"{target[1]:.1f}", f"{gap:.1f}", f"{spans[name]:.1f}",
                         "two spares" if len(taken) == 2 else "assigned"])
        else:
            reason = left_reason(name, options[name], target, spares, reach)
            rows.append([name, master, role, "-", "-", "-", f"{target[0]:.1f}" if target else "-",
                         f"{target[1]:.1f}" if target else "-", "-", "-", "left without: " + reason])
    header = ["cell", "master", "role", "spares", "spare_masters", "build", "target_x_um", "target_y_um",
              "distance_um", "span_um", "status"]
    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    # SUMMARY
    level = args.level
    assigned = [row for row in rows if not row[-1].startswith("left")]
    doubled = [row for row in rows if row[-1] == "two spares"]
    left = [row for row in rows if row[-1].startswith("left")]
    largest = max(assigned, key=lambda row: float(row[8]), default=None)
    widest = max(assigned, key=lambda row: float(row[9]), default=None)
    lines = [f"{level}: change {args.change}",
             f"pool: {len(spares)} free spares in {len({s.cluster for s in spares})} clusters from {source}"
             + (f", {used} already taken" if used else ""),
             f"reach {reach:g} um ({'given in place of the plan' if args.reach is not None else args.plan}), "
             "Manhattan, from the spare to the cell's wanted place"]
    if differences:
        lines.append(f"the pool differs from {args.plan}: " + ", ".join(differences))
    lines.append("")
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    shown = [0, 1, 2, 3, 5, 6, 7, 8, 9, 10]
    lines.append("  ".join(header[index].ljust(widths[index]) for index in shown).rstrip())
    for row in rows:
        lines.append("  ".join(row[index].ljust(widths[index]) for index in shown).rstrip())
    lines.append("")
    clocks = collections.Counter(clock for clock in change.clocks.values())
    if clocks:
        lines.append("clocks to tap for the spare flops: "
                     + ", ".join(f"{clock} ({count})" for clock, count in sorted(clocks.items())))
    use = collections.Counter(spare.master for spare in spares if spare.owner)
    total = collections.Counter(spare.master for spare in spares)
    lines.append("spares taken by kind: " + ", ".join(f"{short(master)} {use[master]}/{total[master]}"
                                                      for master in sorted(total, key=lambda m: -use[m])
                                                      if use[master]))
    clusters = collections.Counter(spare.cluster for spare in spares if spare.owner)
    lines.append("spares taken by cluster: "
                 + ", ".join(f"{cluster} {count}" for cluster, count in sorted(clusters.items())))
    beyond = [row[0] for row in assigned if float(row[9]) > reach]
    if widest:
        lines.append(f"longest connection of a mapped cell: {widest[9]} um ({widest[0]}); "
                     f"{len(beyond)} cells have a connection beyond the reach"
                     + (f" ({', '.join(beyond)})" if beyond else ""))
    lines.append("")
    lines.append(f"result {level}: {len(rows)} cells, {len(assigned)} assigned, "
                 f"{len(doubled)} of them built from two spares, {len(left)} left without, largest distance "
                 + (f"{float(largest[8]):.1f} um ({largest[0]})" if largest else "none")
                 + f" against a reach of {reach:g} um")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text)


def left_reason(name, options, target, spares, reach):
    if target is None:
        return "no placed connection"
    if not options:
        return "no kind of the pool, alone or in a listed pair, gives its function"
    kinds = {kind for option in options for kind in option.kinds}
    free = [s for s in spares if kind_of(s.master) in kinds and s.owner is None]
    if not free:
        return "every spare of a fitting kind is taken"
    nearest = min(distance(spare, target) for spare in free)
    if all(len(option.kinds) == 2 for option in options):
        return f"only two-spare builds fit, and no free pair lies within reach (nearest fitting spare {nearest:.1f} um)"
    return f"no free spare of a fitting kind within reach (nearest {nearest:.1f} um)"


def main():
    parser = argparse.ArgumentParser(description="Mapping of a change onto a level's spare cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    changed = commands.add_parser("changed", help="cells added between two layouts of a level, located in the "
                                  "pool's layout")
    changed.add_argument("--before", required=True, help="DEF before the change")
    changed.add_argument("--after", required=True, help="DEF with the change")
    changed.add_argument("--netlist", required=True, help="netlist with the change")
    changed.add_argument("--patch", help="the change's patch, whose change_cell lines are its gates")
    changed.add_argument("--pool", required=True, help="DEF of the design whose spares take the change")
    cone = commands.add_parser("cone", help="registers and the fanout-free cones in front of them, taken as new")
    cone.add_argument("--netlist", required=True)
    cone.add_argument("--register", action="append", default=[])
    cone.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN whose cone is taken")
    patch = commands.add_parser("patch", help="the change of a change stage's patch")
    patch.add_argument("--patch", required=True, help="the patch that flow/lib/change_patch.py wrote")
    patch.add_argument("--out", required=True)
    assign = commands.add_parser("assign", help="spares for each cell of a change")
    assign.add_argument("--level", required=True)
    assign.add_argument("--change", required=True)
    assign.add_argument("--pool", required=True, help="DEF with the spares, which also places the connections")
    assign.add_argument("--plan", required=True, help="the level's spares.tsv")
    assign.add_argument("--clusters", help="spare_clusters.tsv: take the pool from the plan instead of the DEF")
    assign.add_argument("--reach", type=float, help="reach in um in place of the plan's")
    assign.add_argument("--summary")
    assign.add_argument("--registers-first", action="store_true",
                        help="place flops first, and each gate that drives a register input at the register")
    assign.add_argument("--rank-um", type=float,
                        help="weigh a spare of another kind as this many um further, in place of taking kinds first")
    for command in (changed, cone, assign):
        command.add_argument("--liberty", action="append", required=True, help="the kit's Liberty, every Vt")
        command.add_argument("--out", required=True)
    for command in (changed, assign):
        command.add_argument("--lef", action="append", required=True, help="the kit's cell LEF, every Vt")
    args = parser.parse_args()
    keys = ("before", "after", "netlist", "patch", "pool", "change", "plan", "clusters")
    paths = [getattr(args, key, None) for key in keys]
    for path in paths + getattr(args, "liberty", []) + getattr(args, "lef", []):
        if path and not os.path.isfile(path):
            fail(f"cannot run: no file {path}")
    {"changed": command_changed, "cone": command_cone, "assign": command_assign,
     "patch": command_patch}[args.command](args)


if __name__ == "__main__":
    main()
