#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slow_clock_pin.py : SPEF copy with a resistive partition clock pin
# ---------------------------------------------------------------------------
"""Copy a SPEF and add series resistance in front of one instance pin.

Every resistor that ends on the pin's node gets the extra resistance, so the
pin and everything behind it see the clock later, while the rest of the net
keeps its timing.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="SPEF to copy")
    parser.add_argument("--pin", required=True, help="INSTANCE:PIN, e.g. u_channel_2:clk_div2")
    parser.add_argument("--ohms", type=float, default=50000.0, help="resistance added in series")
    parser.add_argument("--out", required=True, help="faulted copy")
    args = parser.parse_args()

    instance, pin = args.pin.rsplit(":", 1)
    with open(args.spef) as stream:
        lines = stream.readlines()

    # Instance name as the file writes it, through its name map if it has one
    node = f"{instance}:{pin}"
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == instance:
            node = f"{fields[0]}:{pin}"
            break
        if line.startswith("*D_NET"):
            break

    changed = 0
    in_resistors = False
    for index, line in enumerate(lines):
        if line.startswith("*RES"):
            in_resistors = True
            continue
        if line.startswith("*"):
            in_resistors = False
            continue
        if in_resistors:
            fields = line.split()
            if len(fields) == 4 and node in (fields[1], fields[2]):
                value = float(fields[3]) + args.ohms
                lines[index] = f"{fields[0]} {fields[1]} {fields[2]} {value:g}\n"
                changed += 1

    if changed == 0:
        sys.exit(f"no resistor ends on {node} ({args.pin}) in {args.spef}")
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"{args.out}: {changed} resistor(s) on {args.pin} raised by {args.ohms:g} ohm")


if __name__ == "__main__":
    main()
