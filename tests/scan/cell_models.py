#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py : run-time cell models with a register output delay
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Without delays, a flop behind a deeper clock buffer is clocked a few events
# after one on a shallower branch, and can take its neighbour's new value.
# Every register and latch output of the copy gets 0.1 ns, which is far
# below any period and longer than any zero-delay race.
OUTPUT_DELAY = "0.1"
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", re.M)


def write_delayed_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = REGISTER_OUTPUT.subn(rf"\1buf #({OUTPUT_DELAY}) (\2, \3);", text)
    if count == 0:
        raise SystemExit(f"cell_models.py: no register output found in {source}")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(f"// Run-time copy of {source} with {count} register outputs delayed by {OUTPUT_DELAY} ns\n")
        handle.write(text)
    return count


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args(argv)
    count = write_delayed_copy(args.source, args.target)
    print(f"cell_models.py: {count} register outputs delayed in {args.target}")


if __name__ == "__main__":
    main(sys.argv[1:])
