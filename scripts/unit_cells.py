#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : cell count and area per unit of a netlist
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(instance, top_label, folds):
    parts = re.split(r"[./]", instance.lstrip("\\"))
    for pattern, name in folds:
        if fnmatch.fnmatchcase(parts[0], pattern):
            return name
    if len(parts) == 1:
        return top_label
    # A generate block names no unit of its own: take the instance below it
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--top-label", default="(partition top)")
    parser.add_argument("--fold", nargs="*", default=[], metavar="PATTERN=UNIT",
                        help="instances whose first name matches PATTERN count as UNIT")
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER",
                        help="hardened blocks, counted apart from the cells")
    args = parser.parse_args()
    folds = []
    for fold in args.fold:
        if "=" not in fold:
            sys.exit(f"unit_cells: --fold takes PATTERN=UNIT, not {fold}")
        folds.append(tuple(fold.split("=", 1)))

    areas = read_areas(args.liberty)
    units = {}
    missing = set()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance = match.groups()
            if master not in areas:
                missing.add(master)
                continue
            entry = units.setdefault(unit_of(instance, args.top_label, folds),
                                     {"cells": 0, "area_um2": 0.0, "macros": 0, "macro_area_um2": 0.0,
                                      "blocks": 0, "block_area_um2": 0.0})
            if master in args.block:
                entry["blocks"] += 1
                entry["block_area_um2"] += areas[master]
            elif master.startswith("RM_IHPSG13"):
                entry["macros"] += 1
                entry["macro_area_um2"] += areas[master]
            else:
                entry["cells"] += 1
                entry["area_um2"] += areas[master]
    if missing:
        sys.exit(f"unit_cells: cells without Liberty area: {' '.join(sorted(missing))}")

    total_cells = sum(unit["cells"] for unit in units.values())
    total_area = sum(unit["area_um2"] for unit in units.values())
    macro_area = sum(unit["macro_area_um2"] for unit in units.values())

    rows = [(name, unit["cells"], unit["area_um2"], unit["macros"], unit["blocks"])
            for name, unit in sorted(units.items())]
    rows.append(("total", total_cells, total_area, sum(unit["macros"] for unit in units.values()),
                 sum(unit["blocks"] for unit in units.values())))
    width = max(len(row[0]) for row in rows) + 4
    rule = f"{'=' * width} {'=' * 8} {'=' * 12} {'=' * 6} {'=' * 6}"
    print(rule)
    print(f"{'unit':<{width}} {'cells':>8} {'area_um2':>12} {'SRAMs':>6} {'blocks':>6}")
    print(rule)
    for name, cells, area, macros, blocks in rows:
        print(f"{'``' + name + '``' if name != 'total' else name:<{width}} {cells:>8} {area:>12.1f} {macros:>6} {blocks:>6}")
    print(rule)

    if args.json:
        with open(args.json, "w") as summary:
            json.dump({"cells": total_cells, "cell_area_um2": round(total_area, 1),
                       "macro_area_um2": round(macro_area, 1), "units": units}, summary, indent=1)


if __name__ == "__main__":
    main()
