#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_job.py : eqcheck job file, netlist copy and verdict
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# eqcheck exit codes
EQUIVALENT = 0
DIFFERENT = 1


def fail(message):
    print(f"equiv_job.py: {message}", file=sys.stderr)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

# Ports that only the layout adds or drives (scan outputs) are taken off the
# top module's port list and kept as wires, so their drivers stay in place.
def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


# Inputs of cells that only the layout drives, such as the scan output pads,
# which the RTL ties low until the chains are stitched, are tied to the
# RTL's constant in the copy. Each item is INSTANCE/PIN=VALUE, with * in the
# instance name.
def tie_pins(text, items):
    for item in items:
        target, _, value = item.partition("=")
        instance, _, pin = target.rpartition("/")
        if value not in ("0", "1") or not instance or not pin:
            fail(f"tied pin {item} needs the form INSTANCE/PIN=0 or =1")
        wanted = re.compile(re.escape(instance).replace(r"\*", ".*") + "$")
        header = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        pieces = []
        position = 0
        count = 0
        for match in header.finditer(text):
            name = match.group(1).lstrip("\\")
            if not wanted.match(name):
                continue
            end = text.index(");", match.end())
            body = text[match.end():end]
            connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\((.*?)\)", re.S)
            body, found = connection.subn(f".{pin}(1'b{value})", body, count=1)
            if found != 1:
                fail(f"instance {name} has no pin {pin}")
            pieces.append(text[position:match.end()])
            pieces.append(body)
            position = end
            count += 1
        if not count:
            fail(f"no instance matches {instance}")
        pieces.append(text[position:])
        text = "".join(pieces)
        print(f"equiv_job.py: {count} instances {instance}, pin {pin} tied to {value}")
    return text


# eqcheck compares the kit's pad cells at their pins, so a held top input
# stops at its pad. The pads of held inputs are replaced in both designs by
# the wire that their Liberty function gives (p2c follows pad), so that the
# held value reaches the logic behind them, such as the scan enables of the
# top's stitched flops.
def pass_input_pads(text, names, source):
    for name in names:
        header = re.compile(r"^\s*sg13g2_IOPadIn\s+\\?" + re.escape(name) + r"\s*\(", re.M)
        match = header.search(text)
        if not match:
            fail(f"no input pad {name} in {source}")
        end = text.index(");", match.end())
        body = text[match.end():end]
        pins = {}
        for pin in ("p2c", "pad"):
            connection = re.search(r"\.\s*" + pin + r"\s*\((.*?)\)\s*(,|$)", body, re.S)
            if not connection:
                fail(f"input pad {name} in {source} has no pin {pin}")
            pins[pin] = connection.group(1).strip()
        text = text[:match.start()] + f"\n  assign {pins['p2c']} = {pins['pad']};" + text[end + 2:]
        print(f"equiv_job.py: input pad {name} passed through in {source}")
    return text


# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

def prepare(args):
    inputs = os.path.join(args.dir, "in")
    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.added_ports.split())
    text = tie_pins(text, args.tied.split())
    text = pass_input_pads(text, args.passed_pads.split(), "the netlist")
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(text)
    if args.passed_pads.split():
        reference = os.path.join(inputs, "ref.v")
        with open(reference) as source:
            golden = source.read()
        golden = pass_input_pads(golden, args.passed_pads.split(), "the reference")
        with open(reference, "w") as out:
            out.write(golden)

    clocks = args.clocks.split()
    if not clocks:
        fail("no clock is given")
    held = {}
    for item in args.held.split():
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"held input {item} needs a value of 0 or 1")
        held[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.abspath(lib) for lib in args.libs.split())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # Several clocks need the control rule off, so glitches on clocks and
    # resets and the clock domain crossings go unchecked here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(args.dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def summary(args):
    path = os.path.join(args.dir, "report.json")
    report = {}
    if os.path.exists(path):
        with open(path) as source:
            report = json.load(source)
    verdict = report.get("verdict", "none")
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    resources = report.get("resources", {})
    stores = counted.get("stores", ["-", "-"])

    rows = [
        ("verdict", f"{verdict} (exit {args.exit})"),
        ("compare points", f"{comparison.get('compare_points_compared', '-')} of {comparison.get('compare_points_comparable', '-')}"),
        ("outputs", counted.get("outputs_compared", "-")),
        ("box pins", counted.get("box_pins_compared", "-")),
        ("registers", f"{stores[0]} reference, {stores[1]} netlist"),
        ("differences", comparison.get("differences_found", "-")),
        ("wall time", f"{resources.get('wall_s', 0):.1f} s"),
        ("peak memory", f"{resources.get('peak_rss_mb', '-')} MB"),
    ]
    text = "\n".join(f"{name:<16}{value}" for name, value in rows)
    if report.get("claim"):
        text += f"\nclaim           {report['claim']}"
    with open(os.path.join(args.dir, "summary.txt"), "w") as out:
        out.write(text + "\n")
    print(text)

    if args.expect == "equivalent":
        passed = args.exit == EQUIVALENT and verdict == "EQUIVALENT"
    else:
        passed = args.exit == DIFFERENT and verdict not in ("EQUIVALENT", "none")
    if not passed:
        log = os.path.join(args.dir, "run.log")
        if os.path.exists(log):
            with open(log) as source:
                print("".join(source.readlines()[-10:]), end="")
        fail(f"expected {args.expect}, got {verdict} with exit {args.exit}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--dir", required=True)
    step.add_argument("--clocks", required=True)
    step.add_argument("--held", default="")
    step.add_argument("--added-ports", default="")
    step.add_argument("--tied", default="")
    step.add_argument("--passed-pads", default="")
    step.add_argument("--libs", required=True)
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--wall", type=int, default=3600)

    step = steps.add_parser("summary")
    step.add_argument("--dir", required=True)
    step.add_argument("--exit", type=int, required=True)
    step.add_argument("--expect", choices=["equivalent", "difference"], default="equivalent")

    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        summary(args)


if __name__ == "__main__":
    main()
