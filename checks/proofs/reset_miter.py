#!/usr/bin/env python3
"""Write a harness that runs a design and its mutant side by side under the specified resets.

Both sides are flat modules whose boxed instances were turned into ports, so a box's outputs
are inputs that the two sides share and its inputs are outputs that are compared. The core
reset is driven by a stretcher that holds every assertion for at least the minimum length.
"""
import argparse
import json
import re

# A register in an invariant is named by its hierarchical path, which always holds a dot.
REGISTER_NAME = re.compile(r"[A-Za-z_]\w*(?:\.[A-Za-z_]\w*)+")


def ports_of(path, top):
    modules = json.load(open(path))["modules"]
    if top not in modules:
        raise SystemExit(f"reset_miter: no module {top} in {path}")
    return {name: (port["direction"], len(port["bits"])) for name, port in modules[top]["ports"].items()}


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\" + name + " "


def local(name):
    return "".join(c if c.isalnum() else "_" for c in name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--reset-cycles", type=int, default=64)
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE, an input held constant")
    parser.add_argument("--qualified", action="append", default=[],
                        help="PORT:VALID:LOW, data bits LOW-1..0 compared only while bit VALID is high")
    parser.add_argument("--ram", action="append", default=[],
                        help="PREFIX of a two-port register file box, whose pins are named as the kit's")
    parser.add_argument("--state", help="ports of the sides before their registers were exposed")
    parser.add_argument("--window", type=int, default=0,
                        help="cycles after a reset starts in which the sides' registers may differ")
    parser.add_argument("--reset-register", default="rst_q", help="the sides' registered core reset")
    parser.add_argument("--low-in-reset", action="append", default=[],
                        help="a box output that its own reset holds low from the second cycle of a reset")
    parser.add_argument("--equal-when", action="append", default=[],
                        help="REGISTER:FLAG, a register compared only while the design's FLAG is high")
    parser.add_argument("--flushed", action="append", default=[],
                        help="REGISTER:STAGE_BITS:DELAY, a delay line whose stage j is compared from "
                             "cycle j + DELAY of a reset on, and whole outside the window")
    parser.add_argument("--window-scope", choices=("all", "flushed"), default="all",
                        help="registers that may differ within the window: all, or only the flushed lines")
    parser.add_argument("--invariant", action="append", default=[],
                        help="CONDITION -> CLAIM, Verilog over REGISTER names, asserted on both sides")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = ports_of(args.design, "design")
    mutant = ports_of(args.mutant, "mutant")
    if design != mutant:
        raise SystemExit("reset_miter: the design and the mutant have different ports")

    ties = dict(item.split("=") for item in args.tie)
    qualified = {}
    for item in args.qualified:
        port, valid, low = item.split(":")
        qualified[port] = (int(valid), int(low))
    rams = args.ram
    ram_data = {prefix + ".rdata_out" for prefix in rams}
    ram_pins = {prefix + "." + pin for prefix in rams for pin in ("ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in")}

    # Registers exposed as outputs are compared outside the window, which lets an induction
    # of a few cycles close over the reset. With the window scope flushed, only the flushed lines
    # may differ within the window, and every other register is compared in every cycle.
    state = set()
    registers = set()
    if args.state:
        registers = set(design) - set(ports_of(args.state, "design"))
    if args.window:
        state = registers

    equal_when = dict(item.split(":") for item in args.equal_when)
    flushed = {}
    for item in args.flushed:
        register, stage_bits, delay = item.split(":")
        flushed[register] = (int(stage_bits), int(delay))
    for name in list(equal_when) + list(equal_when.values()) + list(flushed):
        if name not in state:
            raise SystemExit(f"reset_miter: no register {name}, or no window")

    invariants = []
    for item in args.invariant:
        if item.count("->") != 1:
            raise SystemExit(f"reset_miter: no single '->' in invariant {item}")
        for name in REGISTER_NAME.findall(item):
            if name not in registers:
                raise SystemExit(f"reset_miter: no register {name} in invariant {item}")
        invariants.append([part.strip() for part in item.split("->")])

    for name in list(ties) + list(qualified) + sorted(ram_data | ram_pins):
        if name not in design:
            raise SystemExit(f"reset_miter: no port {name}")

    lines = []
    inputs = [n for n, (d, w) in design.items() if d == "input" and n not in ("clk", "rst_n")
              and n not in ties and n not in ram_data]
    header = ["  input clk", "  input reset_request"]
    for name in inputs:
        width = design[name][1]
        header.append(f"  input [{width - 1}:0] {local(name)}")
    for prefix in rams:
        width = design[prefix + ".rdata_out"][1]
        for side in ("shared", "design", "mutant"):
            header.append(f"  input [{width - 1}:0] {local(prefix)}_{side}_data")
    lines.append("module reset_miter (")
    lines.append(",\n".join(header))
    lines.append(");")
    lines.append("")

    # reset stretcher
    bits = max(7, args.reset_cycles.bit_length() + 1)
    lines.append(f"  reg [{bits - 1}:0] reset_left = {bits}'d{args.reset_cycles};")
    lines.append("  wire rst_n = (reset_left == 0) && !reset_request;")
    lines.append("")
    lines.append("  always @(posedge clk)")
    lines.append("    if (reset_left != 0)")
    lines.append("      reset_left <= reset_left - 1'b1;")
    lines.append("    else if (reset_request)")
    lines.append(f"      reset_left <= {bits}'d{args.reset_cycles - 1};")
    lines.append("")

    if state:
        lines.append(f"  reg [7:0] reset_age = 8'd0;")
        lines.append("  always @(posedge clk)")
        lines.append(f"    reset_age <= rst_n ? 8'd0 : (reset_age == 8'd{args.window}) ? reset_age : reset_age + 8'd1;")
        lines.append(f"  wire settled = (reset_age == 8'd0) || (reset_age == 8'd{args.window});")
        lines.append("")

    # outputs and memory read data of each side
    for side in ("design", "mutant"):
        for name, (direction, width) in design.items():
            if direction == "output" or name in ram_data:
                lines.append(f"  wire [{width - 1}:0] {side}_{local(name)};")
    lines.append("")

    # Read data is shared where both sides read one address on the edge before, and free on
    # each side otherwise, as the macro gives unknown data after an edge without a read.
    for prefix in rams:
        p = local(prefix)
        lines.append(f"  reg {p}_same_read = 1'b0;")
        lines.append("  always @(posedge clk)")
        lines.append(f"    {p}_same_read <= design_{p}_ren_in && mutant_{p}_ren_in && design_{p}_raddr_in == mutant_{p}_raddr_in;")
        lines.append(f"  assign design_{p}_rdata_out = {p}_same_read ? {p}_shared_data : {p}_design_data;")
        lines.append(f"  assign mutant_{p}_rdata_out = {p}_same_read ? {p}_shared_data : {p}_mutant_data;")
        lines.append("")

    for side in ("design", "mutant"):
        connections = ["    .clk (clk)", "    .rst_n (rst_n)"]
        for name, (direction, width) in design.items():
            if name in ("clk", "rst_n"):
                continue
            if direction == "output" or name in ram_data:
                source = f"{side}_{local(name)}"
            elif name in ties:
                source = f"{width}'d{ties[name]}"
            else:
                source = local(name)
            connections.append(f"    .{escaped(name)}({source})")
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # comparisons
    lines.append("  always @(*) begin")
    lines.append(f"    assert (reset_left <= {bits}'d{args.reset_cycles});")
    for name in args.low_in_reset:
        if name not in design or design[name][0] != "input":
            raise SystemExit(f"reset_miter: no box output {name}")
        lines.append(f"    if (reset_age >= 8'd2)")
        lines.append(f"      assume ({local(name)} == 0);")
    if state:
        # The harness's own counters are tied to each other and to the registered reset, so an
        # induction cannot start from a state that no run reaches.
        reset_register = local(args.reset_register)
        lines.append(f"    assert (reset_age <= 8'd{args.window});")
        lines.append(f"    assert (design_{reset_register} == (reset_age != 8'd0));")
        lines.append(f"    if (reset_age == 8'd0)")
        lines.append(f"      assert (reset_left == 0 || reset_left == {args.reset_cycles});")
        lines.append(f"    if (reset_age != 8'd0 && reset_age < 8'd{min(args.window, args.reset_cycles + 1)})")
        lines.append(f"      assert (16'd0 + reset_left + reset_age == 16'd{args.reset_cycles});")
    for condition, claim in invariants:
        for side in ("design", "mutant"):
            def named(match):
                return f"{side}_{local(match.group(0))}"
            lines.append(f"    if ({REGISTER_NAME.sub(named, condition)})")
            lines.append(f"      assert ({REGISTER_NAME.sub(named, claim)});")
    for name, (direction, width) in design.items():
        if direction != "output" or name in ram_pins or (name in registers and name not in state):
            continue
        n = local(name)
        if name in equal_when:
            lines.append(f"    if (design_{local(equal_when[name])})")
            lines.append(f"      assert (design_{n} == mutant_{n});")
        elif name in flushed:
            stage_bits, delay = flushed[name]
            lines.append(f"    if (settled && reset_age == 8'd0)")
            lines.append(f"      assert (design_{n} == mutant_{n});")
            for stage in range(width // stage_bits):
                bits_of = f"[{stage_bits * stage + stage_bits - 1}:{stage_bits * stage}]"
                lines.append(f"    if (reset_age >= 8'd{stage + delay})")
                lines.append(f"      assert (design_{n}{bits_of} == mutant_{n}{bits_of});")
        elif name in state and args.window_scope == "flushed":
            lines.append(f"    assert (design_{n} == mutant_{n});")
        elif name in state:
            lines.append(f"    if (settled)")
            lines.append(f"      assert (design_{n} == mutant_{n});")
        elif name in qualified:
            valid, low = qualified[name]
            lines.append(f"    assert (design_{n}[{width - 1}:{low}] == mutant_{n}[{width - 1}:{low}]);")
            lines.append(f"    if (design_{n}[{valid}])")
            lines.append(f"      assert (design_{n}[{low - 1}:0] == mutant_{n}[{low - 1}:0]);")
        else:
            lines.append(f"    assert (design_{n} == mutant_{n});")
    for prefix in rams:
        p = local(prefix)
        lines.append(f"    assert (design_{p}_wen_in == mutant_{p}_wen_in);")
        lines.append(f"    if (design_{p}_wen_in)")
        lines.append(f"      assert (design_{p}_waddr_in == mutant_{p}_waddr_in && design_{p}_wdata_in == mutant_{p}_wdata_in);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
