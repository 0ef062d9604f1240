#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# verilator_cells.py : run-time kit cell models without timing checks
# ---------------------------------------------------------------------------
"""Writes a copy of the kit's cell models for Verilator. The models take
their inputs through the delayed signals of their timing checks, and
Verilator drives none from $recrem, which left the reset of every
sg13g2_dfrbp_1 unknown. Each specify block is replaced by plain
assignments of the delayed signals."""
import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s.*?^endmodule", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
DELAYED = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)


def without_checks(module):
    names = []
    for declaration in DELAYED.findall(module):
        names += [name.strip() for name in declaration.split(",")]
    assignments = "".join(f"\tassign {name} = {name.removeprefix('delayed_')};\n" for name in names)
    return SPECIFY.sub(lambda _: assignments.rstrip("\n"), module, count=1)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args(argv)

    with open(args.source) as handle:
        text = handle.read()
    text, count = MODULE.subn(lambda match: without_checks(match.group(0)), text)
    if count == 0 or "endspecify" in text:
        sys.exit(f"verilator_cells.py: specify blocks left in the copy of {args.source}")

    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.target, "w") as handle:
        handle.write(f"// Run-time copy of {args.source} without timing checks\n")
        handle.write(text)
    print(f"verilator_cells.py: {count} cells written to {args.target}")


if __name__ == "__main__":
    main(sys.argv[1:])
