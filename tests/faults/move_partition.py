#!/usr/bin/env python3
# deliberate test bug: the copy written here has one partition moved south.
# ---------------------------------------------------------------------------
# move_partition.py : chip DEF copy with one partition moved
# ---------------------------------------------------------------------------

import re
import sys

INSTANCE = "u_channel_1"
SHIFT_UM = 20.0


def main(source_path, fault_path):
    with open(source_path) as source:
        text = source.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Moving u_channel_1 south widens its channel to u_channel_0 by 20 um
    pattern = r"^(\s*-\s+" + INSTANCE + r"\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+)(-?\d+)"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"move_partition.py: no placed {INSTANCE} in {source_path}")
    y = int(match.group(2)) - round(SHIFT_UM * units)
    text = text[:match.start(2)] + str(y) + text[match.end(2):]

    with open(fault_path, "w") as fault:
        fault.write(text)
    print(f"move_partition.py: {INSTANCE} moved {SHIFT_UM:g} um south")


if __name__ == "__main__":
    main(*sys.argv[1:])
