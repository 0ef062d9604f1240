#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_channels.py : partition utilization and chip channel widths
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

UTILIZATION_PCT = 64.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 50.0
EPSILON_UM = 0.005

DIRECTIONS = ("north", "south", "west", "east")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.readlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        site = None
        properties = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if properties:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "class": ""}
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "CLASS" and macro:
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    macros[macro]["size"] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return macros, sites


def read_def(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", content, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    if not design or not units:
        raise InputError(f"{path} has no DESIGN or UNITS statement")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count": (int(count_x), int(count_y)), "step": (int(step_x) / scale, int(step_y) / scale)})

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components.append({
            "name": head.group(1).replace("\\", ""),
            "master": head.group(2),
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
        })
    return {"path": path, "design": design.group(1), "rows": rows, "components": components}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------


def row_boxes(design, sites):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"{design['path']}: site {row['site']} is in no LEF")
        site_width, site_height = sites[row["site"]]
        count_x, count_y = row["count"]
        step_x, step_y = row["step"]
        boxes.append((row["x"], row["y"],
                      row["x"] + (count_x - 1) * step_x + site_width,
                      row["y"] + (count_y - 1) * step_y + site_height))
    if not boxes:
        raise InputError(f"{design['path']} has no rows")
    return boxes


def core_box(rows):
    return (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))


def component_box(component, macros, path):
    if component["at"] is None:
        raise InputError(f"{path}: {component['name']} is not placed")
    entry = macros.get(component["master"])
    if not entry or not entry["size"]:
        raise InputError(f"{path}: master {component['master']} has no LEF size")
    width, height = entry["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


# Along one edge of a box, the distance to the nearest obstacle facing it,
# piece by piece. Returns the widest and the narrowest distance, each with
# what was met there. An obstacle that reaches over the edge gives a
# negative distance.
def edge_channel(box, direction, obstacles, core):
    if direction in ("north", "south"):
        low, high = box[0], box[2]
        span = lambda other: (other[0], other[2])
    else:
        low, high = box[1], box[3]
        span = lambda other: (other[1], other[3])

    def distance(other):
        if direction == "north":
            return other[1] - box[3] if other[3] > box[3] + EPSILON_UM else None
        if direction == "south":
            return box[1] - other[3] if other[1] < box[1] - EPSILON_UM else None
        if direction == "east":
            return other[0] - box[2] if other[2] > box[2] + EPSILON_UM else None
        return box[0] - other[2] if other[0] < box[0] - EPSILON_UM else None

    edge_distance = {"north": core[3] - box[3], "south": box[1] - core[1],
                     "east": core[2] - box[2], "west": box[0] - core[0]}[direction]

    cuts = {low, high}
    for _, other in obstacles:
        start, end = span(other)
        cuts.update(value for value in (start, end) if low < value < high)
    cuts = sorted(cuts)

    widest = None
    narrowest = None
    for start, end in zip(cuts, cuts[1:]):
        if end - start < EPSILON_UM:
            continue
        middle = (start + end) / 2
        nearest = (edge_distance, "core edge")
        for name, other in obstacles:
            first, last = span(other)
            if not (first < middle < last):
                continue
            gap = distance(other)
            if gap is not None and gap < nearest[0]:
                nearest = (gap, name)
        if widest is None or nearest[0] > widest[0]:
            widest = nearest
        if narrowest is None or nearest[0] < narrowest[0]:
            narrowest = nearest
    return widest, narrowest


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


class Table:
    def __init__(self):
        self.rows = []
        self.misses = 0

    def add(self, level, item, figure, limit, passed):
        self.rows.append((level, item, figure, limit, "PASS" if passed else "FAIL"))
        if not passed:
            self.misses += 1

    def print(self):
        header = ("level", "item", "figure", "limit", "result")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(len(header))]
        rule = "  ".join("-" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in self.rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)


def check_partition(design, macros, sites, table):
    core = core_box(row_boxes(design, sites))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        entry = macros.get(component["master"])
        if not entry or not entry["size"]:
            raise InputError(f"{design['path']}: master {component['master']} has no LEF size")
        if entry["class"].startswith("CORE SPACER"):
            continue
        width, height = entry["size"]
        if entry["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    if cell_area == 0.0:
        raise InputError(f"{design['path']} has no standard cells")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    table.add(f"{design['design']} ({design['path'].rsplit('/', 1)[-1]})", f"utilization, cells {cell_area:.0f} + macros {macro_area:.0f} over core {core_area:.0f} um2",
              f"{utilization:.1f} %", f"{UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f} %",
              abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


def check_chip(design, partition, macros, sites, table):
    rows = row_boxes(design, sites)
    core = core_box(rows)
    boxes = {component["name"]: component_box(component, macros, design["path"])
             for component in design["components"] if component["master"] == partition}
    if not boxes:
        raise InputError(f"{design['path']}: no instance of {partition} found")

    # Rows run east-west, so a row that ends beside a partition is the edge
    # of a strip, while rows in a channel between partitions lie within it.
    strip_rows = [("strip rows", box) for box in rows]
    reported = set()
    for name in sorted(boxes):
        box = boxes[name]
        others = [(other, boxes[other]) for other in sorted(boxes) if other != name]
        for direction in DIRECTIONS:
            obstacles = others + (strip_rows if direction in ("west", "east") else [])
            (widest, facing), (narrowest, overlapped) = edge_channel(box, direction, obstacles, core)
            pair = frozenset((name, facing)) if facing in boxes else None
            if pair and pair in reported:
                continue
            if pair:
                reported.add(pair)
            item = f"{name} {direction}, to {facing}"
            figure = f"{widest:.2f} um"
            if narrowest < -EPSILON_UM:
                figure += f", overlaps {overlapped}"
            table.add(f"{design['design']} ({design['path'].rsplit('/', 1)[-1]})", item, figure, f"0 to {CHANNEL_MAX_UM:.0f} um",
                      narrowest >= -EPSILON_UM and widest <= CHANNEL_MAX_UM + EPSILON_UM)


def main():
    parser = argparse.ArgumentParser(description="Partition utilization and the chip's channel widths, from DEF")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="placed or routed DEF of each level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--partition", default="antenna_channel", help="design name of the partition")
    args = parser.parse_args()

    table = Table()
    try:
        macros, sites = read_lefs(args.lef)
        for path in args.defs:
            design = read_def(path)
            if design["design"] == args.partition:
                check_partition(design, macros, sites, table)
            else:
                check_chip(design, args.partition, macros, sites, table)
    except InputError as error:
        if table.rows:
            table.print()
        print(f"check_channels: ERROR {error}")
        sys.exit(2)

    table.print()
    print(f"check_channels: {table.misses} of {len(table.rows)} failed")
    sys.exit(1 if table.misses else 0)


if __name__ == "__main__":
    main()
