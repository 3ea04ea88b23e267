import sys

# The abstract of a changed layout must keep every pin shape, the outline and the blockages of
# its start, so the two LEF files must agree line for line once the writer's comments are gone.


def lines(path):
    try:
        with open(path) as lef:
            return [line.rstrip() for line in lef if not line.startswith("#")]
    except OSError as error:
        print(f"lef_same: FAIL, cannot run: {error}")
        sys.exit(2)


def main():
    start_path, changed_path = sys.argv[1:3]
    start, changed = lines(start_path), lines(changed_path)
    if not start or not any(line.startswith("MACRO") for line in start):
        print(f"lef_same: FAIL, cannot run: no MACRO in {start_path}")
        sys.exit(2)
    pins = sum(1 for line in start if line.startswith("  PIN "))
    for number, (old, new) in enumerate(zip(start, changed), 1):
        if old != new:
            print(f"lef_same: FAIL, line {number} differs: '{old.strip()}' in the start, '{new.strip()}' after the change")
            sys.exit(1)
    if len(start) != len(changed):
        print(f"lef_same: FAIL, {len(start)} lines in the start and {len(changed)} after the change")
        sys.exit(1)
    print(f"lef_same: PASS, {pins} pins, outline and blockages equal ({len(start)} lines)")


main()
