#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scale_spef.py : SPEF with every capacitance scaled
# ---------------------------------------------------------------------------

import argparse
import os
import sys


def scale_spef(source, target, factor):
    nets = 0
    caps = 0
    section = None
    for line in source:
        words = line.split()
        if not words:
            target.write(line)
            continue

        # Net headers carry the total, the *CAP section each part
        keyword = words[0]
        if keyword == "*D_NET" and len(words) == 3:
            words[2] = f"{float(words[2]) * factor:.6g}"
            line = " ".join(words) + "\n"
            nets += 1
            section = None
        elif keyword.startswith("*"):
            section = keyword
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
            caps += 1
        target.write(line)
    return nets, caps


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    partial = args.target + ".new"
    with open(args.source) as source, open(partial, "w") as target:
        nets, caps = scale_spef(source, target, args.factor)
    if not nets or not caps:
        os.remove(partial)
        print(f"FAIL {args.source}: {nets} nets and {caps} capacitances found")
        sys.exit(1)
    os.replace(partial, args.target)
    print(f"{nets} nets, {caps} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
