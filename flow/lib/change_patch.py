#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers whose next state changed between two
synthesized netlists, written as Tcl for the change stage."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\[|\]|[(){},.;:]")
KIT_CELL = re.compile(r"^(\w+?)(_ASAP7_75t_\w+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
CLOCK_PINS = {"CLK"}


class Failed(Exception):
    pass


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"no LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[:1] == ["PIN"] and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        if not os.path.exists(path):
            raise Failed(f"no netlist {path}")
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}      # name: (master, {(pin, bit): net})
        self.driver = {}         # net: (instance, pin, bit) or ("port", name)
        self.loads = {}          # net: [(instance, pin, bit)]
        self.port_loads = {}     # net: [output port]
        for statement in text.split(";"):
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("module", "endmodule", "wire", "assign"):
                if tokens and tokens[0] == "assign":
                    raise Failed(f"{path}: an assign statement is not read")
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            else:
                self.instance(tokens, directions)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if kind == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.add(bit)
                    self.port_loads.setdefault(bit, []).append(bit)

    def instance(self, tokens, directions):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise Failed(f"{self.path}: cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise Failed(f"{self.path}: cannot read pin {pin} of {name}")
            position += 3
            depth = 1
            expression = []
            while depth:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if not depth:
                        break
                expression.append(token)
            nets = self.nets(expression, name, pin)
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index if len(nets) > 1 else None
                if net is not None:
                    pins[(pin, bit)] = net
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)
        pin_directions = directions.get(master)
        if pin_directions is None:
            raise Failed(f"{self.path}: no LEF for {master}")
        for (pin, bit), net in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise Failed(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin, bit)
            else:
                self.loads.setdefault(net, []).append((name, pin, bit))

    def nets(self, expression, name, pin):
        if not expression:
            return []
        if expression[0] == "{":
            inner = expression[1:-1]
            groups, current = [], []
            for token in inner:
                if token == ",":
                    groups.append(current)
                    current = []
                else:
                    current.append(token)
            groups.append(current)
            return [self.net(group, name, pin) for group in groups]
        return [self.net(expression, name, pin)]

    def net(self, tokens, name, pin):
        if len(tokens) == 1:
            if "'" in tokens[0]:
                raise Failed(f"{self.path}: constant on {name}/{pin} is not read")
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        raise Failed(f"{self.path}: cannot read the net of {name}/{pin}: {' '.join(tokens)}")


def base_master(master):
    found = KIT_CELL.match(master)
    return found[1] if found else master


def is_cell(master):
    return KIT_CELL.match(master) is not None


def is_boundary(master):
    return not is_cell(master) or SEQUENTIAL.match(base_master(master)) is not None


# CELL FUNCTIONS
def read_functions(paths):
    """Output pin functions of the kit's combinational cells, as Python expressions"""
    functions = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"no Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found[1], None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found[1]
                    if re.search(r"[^\w\s()!*+]", text):
                        raise Failed(f"{path}: cannot read the function of {cell}/{pin}: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", expression))
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


# RANDOM SIMULATION
# Every register, macro output and input port gets the same random word in both netlists, and a
# register or macro input whose word differs has changed its function. Words of 4,096 patterns
# leave a difference unseen only where it needs a pattern rarer than that; the equivalence checks
# on the finished layout judge the result.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.words[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.words[current] = leaf_word(("port", driver[1]))
                stack.pop()
                continue
            name, pin, bit = driver
            master, pins = self.netlist.instances[name]
            if is_boundary(master):
                self.words[current] = leaf_word((name, pin, bit))
                stack.pop()
                continue
            inputs = {key[0]: value for key, value in pins.items() if self.netlist.driver.get(value) != (name,) + key}
            waiting = [value for value in inputs.values() if value not in self.words]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise Failed(f"no function for {master}/{pin}")
            values = {input_pin: self.words[value] for input_pin, value in inputs.items()}
            values.update({"ZERO": 0, "ONE": MASK})
            self.words[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.words[net]


# REUSED NETS
# With --reuse, a gate of the change whose output has the same function as a gate output of the
# start, where that gate is still in the layout, is not copied: the change taps the layout's net.
# Functions are compared on a second set of words whose patterns are biased towards zeros and
# towards ones in turn, so that wide AND and OR terms (a 16-bit count at zero, say) are exercised.
# A match rests on simulation, and the equivalence checks on the finished layout judge it.
BIASES = [(0, 1), (0, 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]


def biased_word(key):
    seed = int.from_bytes(hashlib.sha256(repr(("biased", key)).encode()).digest()[:8], "big")
    generator = random.Random(seed)
    group = PATTERNS // len(BIASES)
    word = 0
    for index, (kind, depth) in enumerate(BIASES):
        if kind == 0:
            bits = generator.getrandbits(group)
        else:
            bits = generator.getrandbits(group)
            for _ in range(depth - 1):
                other = generator.getrandbits(group)
                bits = bits & other if kind == "and" else bits | other
        word |= bits << (index * group)
    return word


class BiasedSimulation(Simulation):
    def of(self, net):
        global leaf_word
        plain = leaf_word
        leaf_word = biased_word
        try:
            return Simulation.of(self, net)
        finally:
            leaf_word = plain


def reuse_map(old, new, layout, functions):
    """Nets of the new netlist with the function of a gate output of the start kept in the layout"""
    old_words, new_words = BiasedSimulation(old, functions), BiasedSimulation(new, functions)
    plain_old, plain_new = Simulation(old, functions), Simulation(new, functions)
    found = {}
    for name, (master, pins) in old.instances.items():
        if is_boundary(master) or not is_cell(master) or name not in layout.instances:
            continue
        if layout.instances[name][0] != master and KIT_CELL.match(layout.instances[name][0]) is None:
            continue
        for (pin, bit), net in pins.items():
            if old.driver.get(net) != (name, pin, bit):
                continue
            word = old_words.of(net)
            if word in (0, MASK):
                continue
            found.setdefault((word, plain_old.of(net)), (name, pin))
    matches = {}

    def reused(net):
        if net not in matches:
            key = (new_words.of(net), plain_new.of(net))
            matches[net] = found.get(key)
        return matches[net] is not None
    return reused, matches


def sinks(netlist):
    """Register and macro inputs and output ports, each with the net that reaches it"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_boundary(master):
            continue
        for (pin, bit), net in pins.items():
            if netlist.driver.get(net) == (name, pin, bit):
                continue
            found[("pin", name, pin, bit)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


# CONES
# Buffers of the new netlist are looked through and not copied, since the nets that they split
# get one load or a few in the layout, and repair sizes them there.
def source(netlist, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        master, pins = netlist.instances[driver[0]]
        if not is_cell(master) or not base_master(master).startswith("BUF"):
            return net
        net = pins[("A", None)]
    raise Failed(f"{netlist.path}: buffer chain at {net}")


def cone(netlist, roots, reused=None):
    """Gates between the roots and the registers, macros and ports that feed them, or the nets
    of the layout that the reused map gives"""
    gates, leaves = set(), set()
    stack = [source(netlist, root) for root in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise Failed(f"{netlist.path}: net {net} has no driver")
        if driver[0] == "port" or is_boundary(netlist.instances[driver[0]][0]):
            leaves.add(net)
            continue
        if reused is not None and reused(net):
            leaves.add(net)
            continue
        gates.add(driver[0])
        for key, value in netlist.instances[driver[0]][1].items():
            if netlist.driver.get(value) != (driver[0],) + key:
                stack.append(source(netlist, value))
    return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist of the start's layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="change_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--reuse", action="store_true", help="tap gate outputs of the start of the same function")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    # CHANGED REGISTERS
    functions = read_functions(args.liberty)
    old_signatures, new_signatures = Simulation(old, functions), Simulation(new, functions)
    old_sinks, new_sinks = sinks(old), sinks(new)
    changed = sorted(key for key, net in new_sinks.items()
                     if key not in old_sinks or new_signatures.of(net) != old_signatures.of(old_sinks[key]))
    removed_sinks = sorted(key for key in old_sinks if key not in new_sinks)
    old_registers = {name for name, (master, _) in old.instances.items() if is_boundary(master)}
    new_registers = {name for name, (master, _) in new.instances.items() if is_boundary(master)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise Failed(f"registers or macros removed by the change are not handled: {removed[:5]}")
    for name in added:
        if not SEQUENTIAL.match(base_master(new.instances[name][0])) or base_master(new.instances[name][0]).startswith("ICG"):
            raise Failed(f"{name}: only added flip-flops are handled")
    for key in changed:
        if key[0] == "port":
            raise Failed(f"output port {key[1]} changed function, which the change stage does not handle")
        if key[2] in CLOCK_PINS and key[1] not in added:
            raise Failed(f"{key[1]} changed its clock, which the change stage does not handle")

    # NEW CELLS
    roots = [new_sinks[key] for key in changed if key[2] not in CLOCK_PINS]
    reused, matches = reuse_map(old, new, layout, functions) if args.reuse else (None, {})
    gates, leaves = cone(new, roots, reused)
    for key in changed:
        if key[2] in CLOCK_PINS:
            if new.driver.get(new_sinks[key]) != ("port", new_sinks[key]):
                raise Failed(f"{key[1]} is clocked through a gate, which the change stage does not handle")
    names = {}
    for index, gate in enumerate(sorted(gates)):
        names[gate] = f"{args.prefix}{index}"
    nets = {}

    def new_net(net):
        if net not in nets:
            nets[net] = f"{args.prefix}net{len(nets)}"
        return nets[net]

    lines = ["# Generated by flow/lib/change_patch.py from", f"#   start   {args.old}", f"#   change  {args.new}",
             f"#   layout  {args.layout}", ""]

    # Leaves are nets of the layout, found by the register, macro pin or port that drives them.
    def leaf_reference(net):
        if matches.get(net):
            name, pin = matches[net]
            return f"pin {{{name}}} {{{pin}}}"
        driver = new.driver[net]
        if driver[0] == "port":
            return f"port {{{driver[1]}}}"
        name, pin, bit = driver
        if name in added:
            return f"net {{{new_net(net)}}}"
        if name not in layout.instances:
            raise Failed(f"{name} drives the change but is not in the layout")
        pin_name = pin if bit is None else f"{pin}[{bit}]"
        return f"pin {{{name}}} {{{pin_name}}}"

    lines.append("# CELLS")
    for gate in sorted(gates, key=lambda gate: names[gate]):
        lines.append(f"change_cell {names[gate]} {new.instances[gate][0]}")
    for name in added:
        lines.append(f"change_register {{{name}}} {new.instances[name][0]} {new.driver[new.instances[name][1][('CLK', None)]][1]}")
    lines.append("")

    lines.append("# CONNECTIONS")
    for gate in sorted(gates, key=lambda gate: names[gate]):
        master, pins = new.instances[gate]
        for (pin, bit), net in sorted(pins.items()):
            if bit is not None:
                raise Failed(f"{gate}: bus pin {pin} on a gate")
            if new.driver.get(net) != (gate, pin, bit):
                net = source(new, net)
            if net in leaves:
                lines.append(f"change_connect {names[gate]} {pin} {leaf_reference(net)}")
            else:
                lines.append(f"change_connect {names[gate]} {pin} net {{{new_net(net)}}}")
    for name in added:
        master, pins = new.instances[name]
        for (pin, bit), net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            if new.driver.get(net) == (name, pin, bit):
                reference = f"net {{{new_net(net)}}}"
            else:
                net = source(new, net)
                reference = leaf_reference(net) if net in leaves else f"net {{{new_net(net)}}}"
            lines.append(f"change_connect {{{name}}} {pin} {reference}")
    lines.append("")

    # CHANGED REGISTERS OF THE LAYOUT
    rewired = []
    lines.append("# CHANGED INPUTS")
    for key in changed:
        _, name, pin, bit = key
        if name in added or pin in CLOCK_PINS:
            continue
        if name not in layout.instances:
            raise Failed(f"{name} changed but is not in the layout")
        net = source(new, new_sinks[key])
        reference = leaf_reference(net) if net in leaves else f"net {{{new_net(net)}}}"
        pin_name = pin if bit is None else f"{pin}[{bit}]"
        lines.append(f"change_reconnect {{{name}}} {{{pin_name}}} {reference}")
        rewired.append((name, pin, bit))
    lines.append("")

    # DEAD CELLS
    # Gates of the layout whose every load went with the rewired inputs, followed back until a
    # gate still drives something.
    dead = []
    load_count = {net: len(loads) + len(layout.port_loads.get(net, [])) for net, loads in layout.loads.items()}
    pending = []
    for name, pin, bit in rewired:
        net = layout.instances[name][1].get((pin, bit))
        if net is not None:
            load_count[net] -= 1
            pending.append(net)
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = layout.instances[driver[0]]
        if is_boundary(master) or driver[0] in dead:
            continue
        outputs = [value for key, value in pins.items() if layout.driver.get(value) == (driver[0],) + key]
        if any(load_count.get(output, 0) > 0 or output in layout.outputs for output in outputs):
            continue
        dead.append(driver[0])
        for key, value in pins.items():
            if layout.driver.get(value) != (driver[0],) + key:
                load_count[value] -= 1
                pending.append(value)
    lines.append("# DEAD CELLS")
    for name in sorted(dead):
        lines.append(f"change_remove {{{name}}}")
    lines.append("")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines))

    # SUMMARY
    by_master = {}
    for gate in gates:
        base = base_master(new.instances[gate][0])
        by_master[base] = by_master.get(base, 0) + 1
    summary = {
        "changed_registers": sorted({key[1] for key in changed if key[1] not in added}),
        "added_registers": added,
        "gates_added": len(gates),
        "gates_by_master": dict(sorted(by_master.items())),
        "leaves": len(leaves),
        "reused_nets": sorted(f"{name}/{pin}" for name, pin in (match for match in matches.values() if match)
                              if any(matches.get(net) == (name, pin) for net in leaves)),
        "nets_added": len(nets),
        "cells_removed": sorted(dead),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"change_patch: {len(summary['changed_registers'])} changed and {len(added)} added registers, "
          f"{len(gates)} gates added, {len(dead)} removed, {len(nets)} new nets")
    for name in summary["changed_registers"]:
        print(f"change_patch: changed {name}")
    for name in added:
        print(f"change_patch: added {name}")


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"change_patch: FAIL, {error}")
        sys.exit(1)
