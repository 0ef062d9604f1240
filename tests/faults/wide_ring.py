"""Write a GDS whose two TopMetal2 ring lines break TM2.bR.

The lines are 8 um wide, 2 um apart and 1710 um long, as the south side of
a core ring with both nets wider than 5 um. The space check beside wide
lines must report them.

Usage: klayout -b -r tests/faults/wide_ring.py -rd output=FILE.gds
"""

import pya

output = globals().get("output")
if not output:
    raise SystemExit("wide_ring.py: variable output is not set")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_ring")
topmetal2 = layout.layer(134, 0)
# lower line 0..8 um, upper line 10..18 um
top.shapes(topmetal2).insert(pya.DBox(0.0, 0.0, 1710.0, 8.0))
top.shapes(topmetal2).insert(pya.DBox(0.0, 10.0, 1710.0, 18.0))
layout.write(output)
