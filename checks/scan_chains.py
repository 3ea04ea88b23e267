#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},.=;#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.buses = {}          # name -> (msb, lsb), ports and wires
        self.instances = []      # (master, name, {pin bit: net})
        self.parent = {}         # net aliases from assign statements

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def alias(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# EXPRESSIONS
# A connection is read as a list of bit names, most significant first.
def parse_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while True:
            part, position = parse_expression(module, tokens, position)
            result += part
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return result, position + 1
            else:
                raise NetlistError(f"unexpected {tokens[position]!r} in a concatenation")
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return bits(name, msb, lsb), position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in module.buses:
        return bits(name, *module.buses[name]), position
    return [name], position


def parse_netlist(path, modules):
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        end = tokens.index(";", position) if token != "endmodule" else position
        statement = tokens[position:end + 1]

        if token == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif token == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: {token!r} outside a module")
        elif token in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = (token, msb, lsb)
        elif token == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equals + 1)
            for left_bit, right_bit in zip(left, right):
                module.alias(left_bit, right_bit)
        else:
            master = token
            index = 1
            if statement[index] == "#":
                raise NetlistError(f"{path}: parameters on instance of {master}")
            name = statement[index]
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            index += 2
            while statement[index] == ".":
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    connection, index = [], index + 4
                else:
                    connection, index = parse_expression(module, statement, index + 3)
                    index += 1
                pins[pin] = connection
                if statement[index] == ",":
                    index += 1
            module.instances.append((master, name, pins))
        position = end + 1
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.pin_nets = {}
        for master, name, pins in module.instances:
            sub = modules.get(master)
            for pin, connection in pins.items():
                if sub is not None and sub.ports.get(pin, (None, None, None))[1] is not None:
                    direction, msb, lsb = sub.ports[pin]
                    names = bits(pin, msb, lsb)
                else:
                    names = [pin] if len(connection) == 1 else bits(pin, len(connection) - 1, 0)
                for pin_bit, net in zip(names, connection):
                    net = module.find(net)
                    self.pin_nets[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((master, name, pin_bit))
        self.outputs = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in ([port] if msb is None else bits(port, msb, lsb)):
                    self.outputs.setdefault(module.find(bit), []).append(bit)


# Scan inputs, flops and scan outputs reachable from a net through buffers and inverters, each
# with the number of inversions on the way (mod 2).
def next_stops(graph, modules, net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in graph.outputs.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
        for master, name, pin in graph.loads.get(net, []):
            if master in modules:
                if pin.startswith("scan_in["):
                    stops.append(("block", (master, name, pin), inverted))
            elif SCAN_FLOPS.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                output = graph.pin_nets.get((name, "Y"))
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTERS.match(master))))
    return stops


def walk_chain(module_name, index, modules, graphs, cache):
    key = (module_name, index)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    graph = graphs.setdefault(module_name, Graph(module, modules))
    net = module.find(f"scan_in[{index}]")
    length = 0
    inverted = 0
    flops = []
    while True:
        stops = next_stops(graph, modules, net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
            raise NetlistError(f"{module_name} chain {index}: after {length} flops the chain reaches {found}")
        kind, where, path_inverted = stops[0]
        inverted ^= path_inverted
        if kind == "port":
            if where != f"scan_out[{index}]":
                raise NetlistError(f"{module_name} chain {index} ends at {where}")
            break
        if kind == "flop":
            if where in flops:
                raise NetlistError(f"{module_name} chain {index} loops at {where}")
            flops.append(where)
            length += 1
            inverted ^= 1
            net = graph.pin_nets[(where, "QN")]
        else:
            master, instance, pin = where
            sub_index = int(pin[len("scan_in["):-1])
            sub_length, sub_inverted, _ = walk_chain(master, sub_index, modules, graphs, cache)
            length += sub_length
            inverted ^= sub_inverted
            net = graph.pin_nets.get((instance, f"scan_out[{sub_index}]"))
            if net is None:
                raise NetlistError(f"{module_name} chain {index}: {instance} scan_out[{sub_index}] is open")
    cache[key] = (length, inverted, flops)
    return cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--svh", required=True, help="include file for the shift bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            parse_netlist(path, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        top = modules[args.top]
        if "scan_in" not in top.ports or top.ports["scan_in"][1] is None:
            raise NetlistError(f"{args.top} has no scan_in bus")
        chains = top.ports["scan_in"][1] + 1

        graphs = {}
        cache = {}
        results = [walk_chain(args.top, index, modules, graphs, cache) for index in range(chains)]

        # Every scan flop of every module must sit on exactly one chain, but a spare flop whose
        # clock a tie cell holds, which waits for a metal change to join a leaf and a chain.
        for name in {module_name for module_name, _ in cache}:
            module = modules[name]
            tie_nets = {bit for master, _, pins in module.instances if master.startswith("TIE")
                        for connection in pins.values() for bit in connection}
            spares = {inst for master, inst, pins in module.instances
                      if SCAN_FLOPS.match(master) and inst.startswith("spare_")
                      and pins.get("CLK") and all(bit in tie_nets for bit in pins["CLK"])}
            on_chains = [flop for (owner, _), (_, _, flops) in cache.items() if owner == name for flop in flops]
            all_flops = [inst for master, inst, _ in module.instances if SCAN_FLOPS.match(master) and inst not in spares]
            if len(on_chains) != len(set(on_chains)) or set(on_chains) != set(all_flops):
                raise NetlistError(f"{name}: {len(all_flops)} scan flops, {len(set(on_chains))} on chains")
            print(f"scan_chains {name}: {len(all_flops)} scan flops, all on chains; {len(spares)} spare flops with a tied clock")
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_chains {args.top}: FAIL, {error}")
        return 1

    for index, (length, inverted, _) in enumerate(results):
        print(f"scan_chains {args.top} chain {index}: {length} flops, output {'inverted' if inverted else 'true'}")
    with open(args.svh, "w") as out:
        out.write(f"localparam int CHAINS = {chains};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(r[0]) for r in results) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(r[1]) for r in results) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
