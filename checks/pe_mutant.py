#!/usr/bin/env python3
"""Write a copy of the PE with its zero-operand detect broken in one instance."""
import sys

DETECT = "wire        operand_zero = (selected == 8'd0) | (weight == 8'd0);"

FORMS = {
    "weight_term": "wire        operand_zero = (selected == 8'd0) | ((weight == 8'd0) & ~mutated);",
    "select_term": "wire        operand_zero = ((selected == 8'd0) & ~mutated) | (weight == 8'd0);",
    "weight_bit6": "wire        operand_zero = (selected == 8'd0) | ({weight[7], weight[6] | mutated, weight[5:0]} == 8'd0);",
}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: pe_mutant.py SOURCE FORM INSTANCE OUT")
    source, form, instance, out = sys.argv[1:]
    if form not in FORMS:
        sys.exit(f"pe_mutant: unknown form {form}")
    text = open(source).read()
    if text.count(DETECT) != 1:
        sys.exit(f"pe_mutant: the zero-operand detect was not found once in {source}")

    # The instance is picked by its path in simulation, so the rest of the array stays intact.
    select = f'  bit mutated = 0;\n  initial mutated = ($sformatf("%m") == "{instance}");\n  '
    text = text.replace(DETECT, select + FORMS[form])
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
