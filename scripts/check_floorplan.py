#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed partition against its floorplan and scan plan
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

UTILIZATION_PCT = 64.0
UTILIZATION_TOLERANCE_PCT = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Pin edge of each interface, by port name
PIN_EDGES = [
    (r"smp_", "west"),
    (r"(clk_core|clk_div2|clk_div4|rst_core_n|rst_div2_n|rst_div4_n|core_phase)", "east"),
    (r"(slot_|pre_|cfg_)", "east"),
    (r"(test_mode|scan_en|scan_in|scan_out)", "east"),
]

# Scan flops and the plain flops that they replace
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_CHAINS = 2

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special": {}, "nets": {}, "net_layers": {}}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    design["units"] = units
    design["die"] = die

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, (float(x) + int(count_x) * float(step_x)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient, status)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
                if match:
                    design["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
            design["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                "supply": special,
            }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" in statement:
                for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    design["blockages"].append([float(value) / units for value in rect.groups()])

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if name:
                layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)", statement))
                design["special"][name.group(1)] = layers

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            terminals = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            design["nets"][name.group(1).replace("\\", "")] = terminals
            design["net_layers"][name.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"NOTE  {text}")


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def check_outline(design, sizes, classes, report):
    rows = design["rows"]
    report.result(bool(rows), f"rows present ({len(rows)})")
    if not rows:
        return None
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows)]
    row_height = min((sizes.get(master, (0, 0))[1] for master, *_ in design["components"].values() if classes.get(master) == "CORE"), default=0)
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    unknown = set()
    for master, *_ in design["components"].values():
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        cell_area += width * height
    report.result(not unknown, f"every master has a LEF size{'' if not unknown else ': missing ' + ' '.join(sorted(unknown))}")
    utilization = 100.0 * cell_area / core_area
    report.result(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"utilization {utilization:.1f}% (cells and SRAMs over a core of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um), "
                  f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    unplaced = [name for name, (_, x, *_rest) in design["components"].items() if x is None]
    report.result(not unplaced, f"every instance placed{'' if not unplaced else ': ' + str(len(unplaced)) + ' unplaced, such as ' + unplaced[0]}")
    return core


def check_macros(design, sizes, core, halo, report):
    macros = {name: entry for name, entry in design["components"].items() if entry[0].startswith("RM_IHPSG13_1P_")}
    calibration = [name for name in macros if "u_cal_memory" in name]
    preamble = sorted(name for name in macros if "u_preamble_buffer" in name)
    report.result(len(calibration) == 1 and len(preamble) == 2,
                  f"SRAMs found by master: {len(calibration)} calibration memory, {len(preamble)} preamble buffers")
    tolerance = 0.01 + 3.78
    boxes = {}
    for name, (master, x, y, orient, status) in macros.items():
        if x is None:
            report.result(False, f"{name} placed")
            continue
        width, height = oriented_size(sizes[master], orient)
        box = (x, y, x + width, y + height)
        boxes[name] = box
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        report.result(inside, f"{name} inside the core")
        report.result(status in ("FIXED", "FIRM"), f"{name} fixed ({status})")

    # The pins lie on the macro's bottom edge in R0 (N), and on its top edge mirrored (FS)
    for name in calibration:
        if name in boxes:
            orient = macros[name][3]
            report.result(orient == "N", f"{name} orientation {orient}, pins facing south")
            report.result(core[3] - boxes[name][3] <= tolerance, f"{name} along the north edge")
    for name in preamble:
        if name in boxes:
            orient = macros[name][3]
            report.result(orient == "FS", f"{name} orientation {orient}, pins facing north")
            report.result(boxes[name][1] - core[1] <= tolerance, f"{name} along the south edge")
    if len(preamble) == 2 and all(name in boxes for name in preamble):
        first, second = (boxes[name] for name in preamble)
        side_by_side = abs(first[1] - second[1]) < 0.01 and (first[2] <= second[0] or second[2] <= first[0])
        report.result(side_by_side, "preamble buffers side by side")

    # Keep-outs: a placement blockage covers each macro and its halo inside the core
    for name, box in boxes.items():
        wanted = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(rect[0] <= wanted[0] + 0.01 and rect[1] <= wanted[1] + 0.01 and rect[2] >= wanted[2] - 0.01 and rect[3] >= wanted[3] - 0.01
                      for rect in design["blockages"])
        report.result(covered, f"{name} has a keep-out of {halo:g} um")

    intruders = 0
    for name, (master, x, y, orient, status) in design["components"].items():
        if name in boxes or x is None or master not in sizes:
            continue
        width, height = oriented_size(sizes[master], orient)
        for box in boxes.values():
            if x < box[2] + halo - 0.01 and x + width > box[0] - halo + 0.01 and y < box[3] + halo - 0.01 and y + height > box[1] - halo + 0.01:
                intruders += 1
                break
    report.result(intruders == 0, f"no standard cell inside a macro keep-out ({intruders} found)")


def check_pins(design, report):
    die = design["die"]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["at"] is None:
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} (no interface)")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        count += 1
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, planned {expected}")
    unplaced = [name for name, pin in design["pins"].items() if not pin["supply"] and pin["at"] is None]
    report.result(not unplaced, f"every signal pin placed{'' if not unplaced else ': ' + ', '.join(unplaced[:5])}")
    report.result(not wrong, f"pin edges by interface ({count} pins){'' if not wrong else ': ' + '; '.join(wrong[:5])}")


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.result(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                  f"signal routing layers {low} to {high}, within Metal1 to Metal5 and up to Metal5")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        report.result(GRID_LAYERS <= layers, f"{net} grid on {', '.join(sorted(layers)) or 'nothing'}, needs Metal5 and TopMetal1")
        above = [layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SUPPLY_PIN_LAYER)]
        report.result(not above, f"{net} grid stays at or below {SUPPLY_PIN_LAYER}")
        pin_layers = {pin["layer"] for name, pin in design["pins"].items() if pin["supply"] and re.match(rf"{net}\b", name)}
        report.result(pin_layers == {SUPPLY_PIN_LAYER}, f"{net} pins on {', '.join(sorted(filter(None, pin_layers))) or 'nothing'}")
    signal_pins_high = [name for name, pin in design["pins"].items() if not pin["supply"] and pin["layer"] not in SIGNAL_LAYERS]
    report.result(not signal_pins_high, f"signal pins on Metal1 to Metal5{'' if not signal_pins_high else ': ' + ', '.join(signal_pins_high[:5])}")
    routed_high = [name for name, layers in design["net_layers"].items() if name not in ("VDD", "VSS") and layers - set(SIGNAL_LAYERS)]
    report.result(not routed_high, f"no signal wire above Metal5{'' if not routed_high else ': ' + ', '.join(routed_high[:5])}")


def check_scan(design, require_chains, report):
    components = design["components"]
    plain = [name for name, entry in components.items() if entry[0] in PLAIN_FLOPS and not re.search(r"u_stage\d$", name)]
    scan = {name for name, entry in components.items() if entry[0] in SCAN_FLOPS}
    report.result(not plain and scan, f"flops replaced by scan flops ({len(scan)} scan, {len(plain)} plain)")

    # Nets reached from a net through buffers, which repair may put anywhere
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    # Buffers, lockup latches and inverter pairs are passed through, and a
    # terminal that is reached through an odd number of inverters is not counted.
    def reached(net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if (current, inversions) in visited:
                continue
            visited.add((current, inversions))
            for instance, pin in design["nets"].get(current, []):
                master = components.get(instance, ("",))[0]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    output = net_of.get((instance, "X"))
                    if output:
                        pending.append((output, inversions))
                elif re.match(r"sg13g2_dllrq_", master) and pin == "D":
                    output = net_of.get((instance, "Q"))
                    if output:
                        pending.append((output, inversions))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        pending.append((output, inversions ^ 1))
                elif inversions == 0:
                    found.append((instance, pin))
        return found

    clocked = {instance for terminals in design["nets"].values() for instance, pin in terminals if pin == "CLK" and instance in scan}
    report.result(clocked == scan, f"clock pin connected on every scan flop ({len(clocked)} of {len(scan)})")

    scan_enable = {instance for instance, pin in reached(net_of.get(("PIN", "scan_en"), "")) if pin == "SCE" and instance in scan}
    report.result(scan_enable == scan, f"scan_en reaches every scan flop ({len(scan_enable)} of {len(scan)})")

    starts = {chain: reached(net_of.get(("PIN", f"scan_in[{chain}]"), "")) for chain in range(SCAN_CHAINS)}
    if not any(pin == "SCD" for terminals in starts.values() for _, pin in terminals):
        report.result(not require_chains, "scan chains not stitched yet (no scan input reaches a flop)")
        return

    # Follow each chain from its scan input, through SCD and Q, to its scan output
    seen = set()
    for chain in range(SCAN_CHAINS):
        terminals = starts[chain]
        length = 0
        ended = False
        while length <= len(scan):
            if ("PIN", f"scan_out[{chain}]") in terminals:
                ended = True
                break
            flops = [instance for instance, pin in terminals if pin == "SCD" and instance in scan]
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            terminals = reached(net_of.get((flops[0], "Q"), ""))
        report.result(ended, f"scan chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
    report.result(seen == scan, f"every scan flop on a chain ({len(seen)} of {len(scan)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", action="store_true", help="the chains must be stitched")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    settings = read_make_settings(args.config)
    halo = float(settings.get("MACRO_HALO", "0"))
    design = read_def(args.def_file)
    report = Report()

    core = check_outline(design, sizes, classes, report)
    if core:
        check_macros(design, sizes, core, halo, report)
    check_pins(design, report)
    check_layers(design, settings, report)
    check_scan(design, args.chains, report)

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
