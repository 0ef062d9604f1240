#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tracker_fault.py : carrier tracker copy whose detector reads the slot output
# ---------------------------------------------------------------------------
"""Writes a copy of the carrier tracker whose phase error is taken from the
slot output v, after the lane's leakage subtraction, as in release 1.4. With
both loops on the tracker then locks to the canceller's residue instead of
the carrier. make test-check-tracking must fail on it."""
import os
import sys

ORIGINAL = "assign error = v_carrier_negative ? -17'(v_detected_q) : 17'(v_detected_q);"
REPLACEMENT = "assign error = v_i[15] ? -17'(v_q) : 17'(v_q);"


def main(source_path, fault_path):
    with open(source_path) as source:
        text = source.read()

    # Exactly one place, so the fault is the one intended
    found = text.count(ORIGINAL)
    if found != 1:
        sys.exit(f"tracker_fault.py: '{ORIGINAL}' found {found} times in {source_path}")
    text = text.replace(ORIGINAL, REPLACEMENT)

    os.makedirs(os.path.dirname(os.path.abspath(fault_path)), exist_ok=True)
    with open(fault_path, "w") as copy:
        copy.write(text)
    print(f"tracker_fault.py: the phase error now reads the slot output in {fault_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tracker_fault.py SOURCE COPY")
    main(*sys.argv[1:])
