#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signal_on_top_metal.py : one signal wire moved onto TopMetal1
# ---------------------------------------------------------------------------
"""Writes a copy of a routed DEF in which the first Metal5 segment of the
signal nets lies on TopMetal1. check_signal_layers.py must fail on it."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit("signal_on_top_metal.py: no NETS section")
    match = re.compile(r"(NEW|ROUTED) Metal5 ").search(text, start)
    if not match:
        sys.exit("signal_on_top_metal.py: no Metal5 segment in NETS")
    changed = text[:match.start()] + match.group(1) + " TopMetal1 " + text[match.end():]
    open(target, "w").write(changed)


if __name__ == "__main__":
    main()
