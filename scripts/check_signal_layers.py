#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_signal_layers.py : routed signal wires stay on the allowed layers
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Via layers
# ---------------------------------------------------------------------------

def lef_via_layers(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER" and len(words) >= 2:
                vias[name].add(words[1])
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return vias


def def_via_layers(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed via definition: {' '.join(words[:6])}")
        layers = set()
        if "+ LAYERS" in " ".join(words):
            index = words.index("LAYERS")
            layers.update(words[index + 1:index + 4])
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        if not layers:
            fail(f"via {words[1]} names no layer")
        vias[words[1]] = layers
    return vias


# ---------------------------------------------------------------------------
# Routed nets
# ---------------------------------------------------------------------------

def route_statements(statement):
    """Yield the routing statements of one net, each as a list of words."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if current is not None:
                yield current
                current = None
            if keyword in ROUTE_KEYWORDS:
                current = []
                index += 2
                continue
            index += 2
            continue
        if word == "NEW" and current is not None:
            yield current
            current = []
            index += 1
            continue
        if current is not None:
            current.append(word)
        index += 1
    if current is not None:
        yield current


def statement_layers(words, vias, net):
    """Layers used by one routing statement: its wire layer and its vias."""
    if not words:
        fail(f"net {net}: empty routing statement")
    layers = [("wire", words[0])]
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            index = close + 1
        elif word in ("RECT", "VIRTUAL"):
            if index + 1 >= len(words) or words[index + 1] != "(":
                fail(f"net {net}: unparsed {word}")
            close = words.index(")", index + 1)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            layers.extend(("via " + word, layer) for layer in vias[word])
            index += 1
        else:
            fail(f"net {net}: unparsed word '{word}' in a routing statement")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="routing layers a signal may use")
    parser.add_argument("--cuts", nargs="*", default=[], help="cut layers between the allowed layers")
    args = parser.parse_args()

    text = open(args.def_file).read()
    vias = lef_via_layers(args.lef)
    vias.update(def_via_layers(text))
    allowed = set(args.allowed) | set(args.cuts)

    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{args.def_file} has no NETS section")
    declared = int(match.group(1))

    nets = 0
    routed = 0
    usage = Counter()
    misses = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net statement: {' '.join(words[:6])}")
        nets += 1
        net = words[1]
        used = False
        for route in route_statements(statement):
            for item, layer in statement_layers(route, vias, net):
                used = True
                usage[layer] += 1
                if layer not in allowed:
                    misses.append(f"{net}: {item} on {layer}")
        routed += used

    if nets != declared:
        fail(f"read {nets} nets, the NETS section declares {declared}")
    if routed == 0:
        fail("no routed signal net found")

    print(f"{nets} signal nets, {routed} routed")
    for layer, count in sorted(usage.items()):
        print(f"  {layer:12s} {count:9d} shapes")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        fail(f"{len(misses)} routed shapes of signal nets outside {' '.join(args.allowed)}")
    print(f"PASS every routed signal shape lies on {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
