#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_fault.py : netlist copy with one scan connection broken
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan"))

from netlist import Flat, read_modules  # noqa: E402
from scan_shift import Design  # noqa: E402

# cut     the scan data input of the middle flop of the first chain is tied low
# swap    that flop and the middle flop of the last chain exchange scan inputs
# enable  that flop's scan enable is tied low, so it captures in shift
MODES = ("cut", "swap", "enable")


def instance_span(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"scan_fault.py: instance {name} not found in the netlist text")
    return match.end(), text.index(";", match.end())


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\(\s*([^)]*?)\s*\)", lambda match: f".{pin}({net} )", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_fault.py: {name} has {count} {pin} connections")
    return text[:start] + body + text[end:]


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^)]*?)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"scan_fault.py: {name} has no {pin} connection")
    return match.group(1)


def middle_flop(design, port):
    members = []
    net = design.flat.ports[port][1]
    current = [(net, False)]
    while True:
        stops, _ = design.next_stop(current)
        if len(stops) != 1 or stops[0][0] != "flop":
            break
        members.append(stops[0][1])
        current = [(design.flat.cells[stops[0][1]][2]["Q"], False)]
    if len(members) < 4:
        raise SystemExit(f"scan_fault.py: chain from {port} has {len(members)} flops")
    return design.flat.cells[members[len(members) // 2]][0]


def main(argv):
    parser = argparse.ArgumentParser(description="Netlist copy with one scan connection broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", choices=MODES, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    flat = Flat(read_modules([args.netlist]), args.top).resolve()
    scan_in = flat.top.bits("scan_in")
    design = Design(flat, flat.top.bits("scan_out"))
    with open(args.netlist) as handle:
        text = handle.read()

    # Only a flat netlist is edited, so an instance path is its name
    first = middle_flop(design, scan_in[-1])
    if args.mode == "cut":
        text = reconnect(text, first, "SCD", "1'b0")
        change = f"{first} SCD tied low"
    elif args.mode == "enable":
        text = reconnect(text, first, "SCE", "1'b0")
        change = f"{first} SCE tied low"
    else:
        second = middle_flop(design, scan_in[0])
        first_net = connection(text, first, "SCD")
        second_net = connection(text, second, "SCD")
        text = reconnect(text, first, "SCD", second_net)
        text = reconnect(text, second, "SCD", first_net)
        change = f"{first} and {second} exchange SCD"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan_fault.py: {change}, written to {args.out}")


if __name__ == "__main__":
    main(sys.argv[1:])
