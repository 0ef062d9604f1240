#!/usr/bin/env python3
# deliberate test bug: the copy written here has one NAND gate made a NOR.
# ---------------------------------------------------------------------------
# swap_gate.py : netlist copy with one gate swapped
# ---------------------------------------------------------------------------

import re
import sys

GATE = "sg13g2_nand2_1"
SWAP = "sg13g2_nor2_1"


def main(source_path, fault_path):
    with open(source_path) as source:
        text = source.read()

    # The first NAND gate in the file, so the fault is the same on every run
    match = re.search(r"^(\s*)" + GATE + r"(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit(f"swap_gate.py: no {GATE} in {source_path}")
    text = text[:match.start()] + match.group(1) + SWAP + match.group(2) + match.group(3) + text[match.end():]

    with open(fault_path, "w") as fault:
        fault.write(text)
    print(f"swap_gate.py: {match.group(3)} is now {SWAP}")


if __name__ == "__main__":
    main(*sys.argv[1:])
