#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : writes the testbench runs from the reference model
# ---------------------------------------------------------------------------
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

# The model reads SLOTS when it is imported, so the option is taken first.
# Runs of another SLOTS than the release's go to a folder of their own.
parser = argparse.ArgumentParser(add_help=False)
parser.add_argument("--slots", type=int, default=8)
options, rest = parser.parse_known_args()
os.environ["BSR_SLOTS"] = str(options.slots)
folder = HERE if options.slots == 8 else os.path.join(HERE, f"slots{options.slots}")

from bsr_model import cases  # noqa: E402
from bsr_model.__main__ import main  # noqa: E402

if __name__ == "__main__":
    if not cases.RUNS:
        sys.exit(f"generate.py: no runs are written for SLOTS = {options.slots}")
    os.makedirs(folder, exist_ok=True)
    sys.exit(main(["generate", "--out", folder] + rest))
