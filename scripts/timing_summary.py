#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_summary.py : flat chip timing against the top's own
# ---------------------------------------------------------------------------

import argparse
import pathlib

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


def read_rows(folder):
    """Rows of every session's table by (mode, corner), or None where absent."""
    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            path = pathlib.Path(folder) / f"{mode}_{corner}.tsv"
            if not path.is_file():
                runs[mode, corner] = None
                continue
            rows = {}
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) == 6:
                    rows[fields[2], fields[3]] = [None if value == "-" else float(value) for value in fields[4:]]
            runs[mode, corner] = rows
    return runs


def worst(rows, kind, column):
    values = [slacks[column] for (row_kind, _), slacks in rows.items()
              if row_kind == kind and slacks[column] is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="flat chip timing against the top's own")
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' tables")
    parser.add_argument("--views", required=True, help="folder of the sessions with partition views")
    args = parser.parse_args()
    flat = read_rows(args.flat)
    views = read_rows(args.views)

    print("1. Flat timing, worst slack in ns")
    print()
    header = ("mode", "corner", "setup", "hold", "handoff setup", "handoff hold", "host setup", "host hold", "verdict")
    print("%-6s %-6s %9s %9s %14s %13s %11s %10s  %s" % header)
    for mode in MODES:
        for corner in CORNERS:
            rows = flat[mode, corner]
            if rows is None:
                print("%-6s %-6s %s" % (mode, corner, "not run or inputs unreadable"))
                continue
            figures = [worst(rows, "group", 0), worst(rows, "group", 1),
                       worst(rows, "handoff", 0), worst(rows, "handoff", 1),
                       worst(rows, "output", 0), worst(rows, "output", 1)]
            negative = any(value is not None and value < 0 for value in figures)
            print("%-6s %-6s %9s %9s %14s %13s %11s %10s  %s" % (
                mode, corner, *[text(value) for value in figures], "negative" if negative else "met"))
    print()

    print("2. Flat less the top's own timing with the partition views, in ns")
    print()
    print("%-6s %-6s %-9s %-28s %9s %9s %8s %9s %9s %8s" % (
        "mode", "corner", "kind", "name", "setup", "view", "diff", "hold", "view", "diff"))
    for mode in MODES:
        for corner in CORNERS:
            rows, view_rows = flat[mode, corner], views[mode, corner]
            if rows is None or view_rows is None:
                print("%-6s %-6s %s" % (mode, corner, "one of the two sessions is missing"))
                continue
            for key, slacks in rows.items():
                if key not in view_rows:
                    continue
                cells = []
                for column in (0, 1):
                    value, view = slacks[column], view_rows[key][column]
                    difference = None if value is None or view is None else value - view
                    cells += [text(value), text(view), text(difference)]
                print("%-6s %-6s %-9s %-28s %9s %9s %8s %9s %9s %8s" % (mode, corner, *key, *cells))


if __name__ == "__main__":
    main()
