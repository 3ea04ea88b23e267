#!/usr/bin/env python3
import re
import sys

# The copy leaves out the named output ports and the cells that carry no logic (fill, decap and
# taps), since the reference has neither.
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    if len(sys.argv) < 4:
        print("usage: equiv_netlist.py NETLIST COPY PORT...")
        return 2
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        print(f"equiv_netlist: FAIL, cannot read {source}: {error.strerror}")
        return 2

    header_end = text.index(";")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
    missing = ports - set(names)
    if missing:
        print(f"equiv_netlist: FAIL, {source} has no port {' '.join(sorted(missing))}")
        return 1
    kept = [name for name in names if name not in ports]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ")"

    lines = []
    dropped = 0
    for line in text[header_end:].splitlines():
        match = re.match(r"^(\s*)output(\s+\[[^\]]+\])?\s+(\S+)\s*;\s*$", line)
        if match and match.group(3) in ports:
            line = f"{match.group(1)}wire{match.group(2) or ''} {match.group(3)};"
        elif PHYSICAL.match(line):
            dropped += 1
            continue
        lines.append(line)

    with open(copy, "w") as out:
        out.write(header + "\n".join(lines) + "\n")
    print(f"equiv_netlist: {copy} without {' '.join(sorted(ports))} and {dropped} fill, decap and tap cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
