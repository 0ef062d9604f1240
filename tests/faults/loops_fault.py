#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# loops_fault.py : reference model copy with one planted loop fault
# ---------------------------------------------------------------------------
"""Writes a copy of the reference model and its loop sweep in which the
tracker's phase detector reads the slot output after the leakage
subtraction again. make check-pull-in must fail on it."""
import argparse
import os
import shutil
import sys

CORRECT = """            carrier_i = zi + (used_i << 4)
            carrier_q = zq + (used_q << 4)
            detected_q = sat(carrier_q, 16)
            error = detected_q if carrier_i >= 0 else -detected_q
"""
FAULTY = """            error = scaled_q if scaled_i >= 0 else -scaled_q
"""


def main(argv):
    parser = argparse.ArgumentParser(description="Model copy with the detector on the residue")
    parser.add_argument("--model", required=True, help="the model folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.model, args.out, ignore=shutil.ignore_patterns("__pycache__", "tests"))
    path = os.path.join(args.out, "bsr_model", "loops.py")
    with open(path) as handle:
        text = handle.read()
    if text.count(CORRECT) != 1:
        print("loops_fault: the phase detector is not where the fault expects it")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(CORRECT, FAULTY))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
