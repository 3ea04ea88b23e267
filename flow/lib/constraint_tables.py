#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indexes = {name: [float(value) for value in values.split(",")]
                   for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[match.group(1)] = (variables, indexes)
    return templates


def read_tables(lines):
    """Yields pin, related pin, kind, edge, template, first and last line of each values block."""
    pin = related = kind = None
    number = 0
    while number < len(lines):
        line = lines[number]
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, related, kind = found.group(1), None, None
        found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", line)
        if found and kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
            if kind not in KINDS:
                sys.exit(f"constraint_tables: {pin} has {kind}, which is not handled")
            first = number + 1
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            yield pin, related, KINDS[kind], found.group(1), found.group(2), first, last
            number = last
        number += 1


def check_template(templates, name, pin):
    if name not in templates:
        sys.exit(f"constraint_tables: {pin} uses {name}, which is not defined")
    variables, indexes = templates[name]
    if variables != {"variable_1": "related_pin_transition", "variable_2": "constrained_pin_transition"}:
        sys.exit(f"constraint_tables: {name} of {pin} has variables {variables}")
    return indexes["index_1"], indexes["index_2"]


def points(path):
    text = open(path).read()
    templates = read_templates(text)
    pins = {}
    for pin, related, kind, edge, template, _, _ in read_tables(text.split("\n")):
        index_1, index_2 = check_template(templates, template, pin)
        entry = pins.setdefault(pin, [related, index_1, index_2])
        if entry != [related, index_1, index_2]:
            sys.exit(f"constraint_tables: {pin} has tables against {entry[0]} and {related}, or on two grids")
    for pin, (related, index_1, index_2) in pins.items():
        print("{%s} {%s} {%s} {%s}" % (pin, related, " ".join(map(str, index_1)), " ".join(map(str, index_2))))


def apply(path, timed_path):
    # One line a point: pin, row, column, then setup rise, setup fall, hold rise and hold fall.
    timed = {}
    for line in open(timed_path):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"constraint_tables: cannot read '{line.strip()}' in {timed_path}")
        pin, row, column = fields[0], int(fields[1]), int(fields[2])
        for (kind, edge), value in zip((("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")), fields[3:]):
            timed.setdefault((pin, kind, edge), {})[(row, column)] = value

    text = open(path).read()
    templates = read_templates(text)
    lines = text.split("\n")
    edits = []
    for pin, related, kind, edge, template, first, last in read_tables(lines):
        index_1, index_2 = check_template(templates, template, pin)
        values = timed.get((pin, kind, edge))
        if values is None:
            sys.exit(f"constraint_tables: no timed values for {pin} {kind} {edge}")
        rows = []
        for row in range(len(index_1)):
            cells = []
            for column in range(len(index_2)):
                value = values.get((row, column), "none")
                if value == "none":
                    sys.exit(f"constraint_tables: the timer has no {kind} {edge} path from {pin} at point {row},{column}")
                cells.append("%.3f" % float(value))
            rows.append(' "' + ",".join(cells) + '"')
        edits.append((first, last, " values(" + rows[0].lstrip() + ",\\\n" + ",\\\n".join(rows[1:]) + ");"))
    for first, last, block in reversed(edits):
        lines[first:last + 1] = [block]
    open(path, "w").write("\n".join(lines))
    print(f"constraint_tables: {len(edits)} tables of {len({pin for pin, _, _ in timed})} pins from the timer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("points", "apply"))
    parser.add_argument("liberty")
    parser.add_argument("timed", nargs="?")
    args = parser.parse_args()
    if args.mode == "points":
        points(args.liberty)
    else:
        apply(args.liberty, args.timed)


if __name__ == "__main__":
    main()
