#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# files.py : file list of the four-state bench
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main(argv):
    parser = argparse.ArgumentParser(description="File list of the four-state bench")
    parser.add_argument("--design", help="design description (JSON) with the RTL files")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--lib", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, a changed RTL file")
    parser.add_argument("--define", action="append", default=[], help="macro for the bench")
    parser.add_argument("--stub", action="append", default=[], help="NAME:PIN,... a physical cell without a model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    rtl = list(args.netlist)
    if args.design:
        with open(args.design) as handle:
            rtl += json.load(handle)["files"]

    replacements = dict(item.split("=", 1) for item in args.replace)
    for original in replacements:
        if original not in rtl:
            sys.exit(f"files.py: {original} is not among the design files")
    rtl = [replacements.get(path, path) for path in rtl]

    missing = [path for path in args.lib + rtl + [args.bench] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"files.py: missing {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    stubs = []
    if args.stub:
        stubs = [os.path.join(os.path.dirname(os.path.abspath(args.out)), "stubs.v")]
        with open(stubs[0], "w") as handle:
            for item in args.stub:
                name, pins = item.split(":")
                handle.write(f"module {name} ({pins.replace(',', ', ')});\n")
                for pin in pins.split(","):
                    handle.write(f"  inout {pin};\n")
                handle.write("endmodule\n")

    with open(args.out, "w") as handle:
        for name in ["FUNCTIONAL"] + args.define:
            handle.write(f"+define+{name}\n")
        for path in args.lib + stubs + rtl + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
