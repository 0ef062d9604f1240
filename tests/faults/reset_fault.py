#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_fault.py : reset synchronizer copy with its reset removed
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The synchronizer's flops lose their reset, so the reset net never asserts
# in functional mode and every register behind it keeps its start state.
PATTERN = re.compile(r"(\.rst_n\s*\()\s*rst_in_n\s*(\))")


def main(argv):
    parser = argparse.ArgumentParser(description="Reset synchronizer copy with its reset removed")
    parser.add_argument("--source", required=True, help="reset_sync RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.source) as handle:
        text = handle.read()
    text, count = PATTERN.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        sys.exit(f"reset_fault.py: {count} synchronizer reset connections in {args.source}, 1 expected")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"reset_fault.py: synchronizer reset tied high in {args.out}")


if __name__ == "__main__":
    main(sys.argv[1:])
