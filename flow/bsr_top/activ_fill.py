# ---------------------------------------------------------------------------
# activ_fill.py : Activ and GatPoly fill of the chip, outside every cell
# ---------------------------------------------------------------------------
#
# Runs in KLayout's batch mode with the kit's technology loaded:
#
#   klayout -n sg13g2 -zz -r activ_fill.py -rd input=IN.gds -rd output=OUT.gds
#
# The kit's own Activ and GatPoly fill works on the merged device layers of
# the whole die and had not ended on this chip. Here the keep-out is the
# outline of each cell placed in the top cell (standard cells, fill cells,
# pads, bond pads and the partitions), grown by the largest spacing that the
# fill rules ask of device layers, so the fill needs no device shape of the
# cells. Fill goes inside the seal ring only, as flat shapes in the top cell,
# on the fill datatypes of Activ (1/22) and GatPoly (5/22).
#
# One fill tile is 6.0 x 5.0 um: an Activ block of 3.0 x 3.4 um and beside it
# a GatPoly bar of 2.4 um over the tile's full height, which never touch.
# Bars of tiles stacked in a column join into stripes of 2.4 um width, under
# the GatPoly fill's largest width of 5 um (GFil.a) and at 3.6 um from the
# next column's (GFil.c asks 0.8 um). Within the filled area that gives 34%
# Activ and 40% GatPoly. Without this fill the 1.1 chip held 33.6% Activ and
# 13.4% GatPoly against the kit's 35% and 15% (sign-off's density deck on
# the metal-filled GDS). With the top at 60% and the 330 um ring, bars of
# 2.4 x 3.4 um left the chip at 14.86% GatPoly (GFil.g).

import sys

import pya

try:
    input  # noqa: F821 (given with -rd)
    output  # noqa: F821
except NameError:
    print("activ_fill.py: give -rd input=GDS -rd output=GDS")
    sys.exit(1)

# Spacings in um, from the kit's fill rules: Activ fill to NWell 1.0
# (AFil.d), to GatPoly and Cont 1.1 (AFil.c), to PWell:block 1.5 (AFil.i);
# GatPoly fill to Activ, GatPoly, Cont, pSD, NWell 1.1 (GFil.d, GFil.e)
KEEP_OUT = 1.5

TILE_W = 6.0
TILE_H = 5.0
ACTIV_BOX = (0.3, 0.8, 3.3, 4.2)
GATPOLY_BOX = (3.5, 0.0, 5.9, 5.0)

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# Device layers that the top cell itself may hold: none are expected, and
# any that are found are kept out like the cells
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (46, 21)]

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# ---------------------------------------------------------------------------
# Area to fill
# ---------------------------------------------------------------------------

# Inside the seal ring: the holes of its EdgeSeal ring
seal = pya.Region(top.begin_shapes_rec(layer(EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    print("activ_fill.py: no seal ring found (EdgeSeal 39/0 has no hole)")
    sys.exit(1)
# The bars reach their tile's edge, so the seal ring gets the cells' margin
inside.size(-um(KEEP_OUT))

# Cells that hold only fill shapes (the metal fill's tiles) or the seal
# ring keep nothing out
def fill_only(cell):
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 22:
            continue
        if not cell.begin_shapes_rec(index).at_end():
            return False
    return True


skipped = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if fill_only(child) or not child.begin_shapes_rec(layer(EDGE_SEAL)).at_end():
        skipped.add(index)

keep_out = pya.Region()
cells = 0
for inst in top.each_inst():
    if inst.cell_index in skipped:
        # The seal ring steps inward at the die's corners, with device
        # layers inside its EdgeSeal outline: those shapes are kept out too
        for pair in DEVICE_LAYERS:
            index = layout.find_layer(pair[0], pair[1])
            if index is not None:
                shapes = pya.Region(inst.cell.begin_shapes_rec(index))
                keep_out.insert(shapes.transformed(inst.cplx_trans))
        continue
    keep_out.insert(inst.bbox())
    cells += 1
for pair in DEVICE_LAYERS:
    keep_out.insert(pya.Region(top.shapes(layer(pair))))
keep_out.merge()
keep_out.size(um(KEEP_OUT))

free = inside - keep_out

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

fill_cell = layout.create_cell("bsr_fill_tile")
fill_cell.shapes(layer(ACTIV_FILL)).insert(pya.Box(*[um(v) for v in ACTIV_BOX]))
fill_cell.shapes(layer(GATPOLY_FILL)).insert(pya.Box(*[um(v) for v in GATPOLY_BOX]))

holder = layout.create_cell("bsr_fill_holder")
footprint = pya.Box(0, 0, um(TILE_W), um(TILE_H))
origin = pya.Point(top.bbox().left, top.bbox().bottom)
holder.fill_region(free, fill_cell.cell_index(), footprint, origin)

# Flat shapes in the top cell; the helper cells are removed again
tiles = 0
for inst in holder.each_inst():
    tiles += inst.size() if inst.is_regular_array() else 1
for pair in (ACTIV_FILL, GATPOLY_FILL):
    shapes = pya.Region(holder.begin_shapes_rec(layer(pair)))
    top.shapes(layer(pair)).insert(shapes)
layout.delete_cell(holder.cell_index())
layout.delete_cell(fill_cell.cell_index())

activ_area = tiles * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
poly_area = tiles * (GATPOLY_BOX[2] - GATPOLY_BOX[0]) * (GATPOLY_BOX[3] - GATPOLY_BOX[1])
print(f"activ_fill.py: {cells} cells kept out, free area {free.area() * dbu * dbu / 1e6:.3f} mm2, "
      f"{tiles} tiles, Activ fill {activ_area / 1e6:.3f} mm2, GatPoly fill {poly_area / 1e6:.3f} mm2")

layout.write(output)  # noqa: F821
