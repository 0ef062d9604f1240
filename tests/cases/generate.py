#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : writes the testbench runs from the reference model
# ---------------------------------------------------------------------------
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bsr_model.__main__ import main  # noqa: E402

if __name__ == "__main__":
    sys.exit(main(["generate", "--out", os.path.dirname(os.path.abspath(__file__))]
                  + sys.argv[1:]))
