# ---------------------------------------------------------------------------
# metal_fill.py : Metal1 to Metal5 fill of a level's GDS
# ---------------------------------------------------------------------------

import fnmatch
import os
import sys
import time

import pya

USAGE = ("metal_fill.py: give -rd input=GDS -rd output=GDS -rd area=outline|seal "
         "[-rd blocks=\"PATTERN ...\"]")


def fail(message):
    print(f"metal_fill.py: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    return value if isinstance(value, str) else default


# ---------------------------------------------------------------------------
# Rules and layers
# ---------------------------------------------------------------------------

# Kit's layout rules, section 5.18 (um). The rule values file beside the
# kit's DRC deck still holds an older 2.0 for MFil.a1 and 0.6 for MFil.b,
# but the decks check the values below.
MIN_WIDTH = 1.0          # MFil.a1
MAX_WIDTH = 5.0          # MFil.a2
SPACE     = 0.42         # MFil.b
TO_METAL  = 0.42         # MFil.c
TO_TRANS  = 1.0          # MFil.d

# Layer map of the kit (layer, datatype)
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}

# Tile size and pitch of each pass. The first pass sets the density on open
# ground, below the 75% that MFil.k allows in a window: 69% on Metal1 and
# Metal2, which the routing leaves short of the 35% of Mn.j, and 51% above,
# where the pads bring the chip near the 60% of Mn.k. The later passes pack
# their tiles at the minimum space into what is left between the wires.
OPEN_PITCH = {
    "Metal1": 6.0,
    "Metal2": 6.0,
    "Metal3": 7.0,
    "Metal4": 7.0,
    "Metal5": 7.0,
}
SMALL_PASSES = [
    (3.0, 3.0 + SPACE),
    (2.0, 2.0 + SPACE),
    (MIN_WIDTH, MIN_WIDTH + SPACE),
]
DRAWING  = 0
PIN      = 2
FILLER   = 22
NOFILL   = 23
TRANS    = (26, 0)
NO_FILL  = (160, 0)
EDGESEAL = (39, 0)

# ---------------------------------------------------------------------------
# Input
# ---------------------------------------------------------------------------

input_path = argument("input")
output_path = argument("output")
area_mode = argument("area")
block_patterns = argument("blocks", "").split()

if input_path is None or output_path is None or area_mode is None:
    fail(USAGE)
if area_mode not in ("outline", "seal"):
    fail(f"area must be outline or seal, not '{area_mode}'")
if not os.path.isfile(input_path):
    fail(f"no input file {input_path}")

start = time.time()
layout = pya.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail(f"cannot read {input_path}: {error}")

tops = layout.top_cells()
if not tops:
    fail(f"{input_path} has no top cell")
if len(tops) > 1:
    fail(f"{input_path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(pairs, skip_blocks=True):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in pairs]
    indexes = [index for index in indexes if index is not None]
    region = pya.Region()
    if not indexes:
        return region
    shapes = pya.RecursiveShapeIterator(layout, top, indexes)
    if skip_blocks:
        for pattern in block_patterns:
            shapes.unselect_cells(pattern)
    region.insert(shapes)
    region.merge()
    return region


# ---------------------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------------------

# Every pattern must name a cell placed under the top cell. A block's
# outline keeps all fill out, and its shapes are not read.
under_top = set(top.called_cells())
block_cells = set()
for pattern in block_patterns:
    matched = {cell.cell_index() for cell in layout.each_cell()
               if fnmatch.fnmatchcase(cell.name, pattern) and cell.cell_index() in under_top}
    if not matched:
        fail(f"no cell placed under {top.name} matches the block pattern '{pattern}'")
    block_cells |= matched

outlines = pya.Region()
if block_cells:
    instances = top.begin_instances_rec()
    instances.targets = list(block_cells)
    instances.unselect_cells(list(block_cells))
    while not instances.at_end():
        box = instances.inst_cell().bbox()
        outlines.insert(box.transformed(instances.trans() * instances.inst_trans()))
        instances.next()
    outlines.merge()

# ---------------------------------------------------------------------------
# Area to fill
# ---------------------------------------------------------------------------

if area_mode == "seal":
    seal = flat([EDGESEAL], skip_blocks=False)
    area = seal.holes()
    if area.is_empty():
        fail(f"no seal ring found in {top.name} (EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]} has no hole)")
else:
    # Fill keeps MFil.c inside the outline, since wires of the level above
    # may run along the edge
    area = pya.Region(top.bbox()).sized(-um(TO_METAL - SPACE / 2))

area_um2 = area.area() * dbu * dbu
# Each tile sits in its pitch box with at least half the fill space around
# it, so the keep-outs are grown by the rule less that half
trans_keep_out = flat([TRANS], skip_blocks=False).sized(um(TO_TRANS - SPACE / 2))
user_keep_out = flat([NO_FILL], skip_blocks=False)
block_keep_out = outlines.sized(um(TO_METAL - SPACE / 2))

print(f"metal_fill.py: {top.name}, area {area_mode} {area_um2 / 1e6:.3f} mm2, "
      f"{len(block_cells)} block cells, {outlines.count()} block outlines")

# ---------------------------------------------------------------------------
# Fill of each metal
# ---------------------------------------------------------------------------


def tile_cell(name, layer_index, size, step):
    cell = layout.create_cell(layout.unique_cell_name(name))
    margin = (step - size) / 2
    cell.shapes(layer_index).insert(pya.Box(um(margin), um(margin), um(margin + size), um(margin + size)))
    return cell


def count_tiles(cell_index):
    tiles = 0
    for inst in top.each_inst():
        if inst.cell_index == cell_index:
            tiles += inst.size() if inst.is_regular_array() else 1
    return tiles


for metal, number in METALS.items():
    drawn = flat([(number, DRAWING), (number, PIN)])
    filled = flat([(number, FILLER)])
    keep_out = drawn.sized(um(TO_METAL - SPACE / 2))
    keep_out += filled.sized(um(SPACE / 2))
    keep_out += flat([(number, NOFILL)], skip_blocks=False)
    keep_out += trans_keep_out + user_keep_out + block_keep_out

    free = area - keep_out
    fill_layer = layout.layer(number, FILLER)
    fill_um2 = 0.0
    summary = []
    for size, step in [(MAX_WIDTH, OPEN_PITCH[metal])] + SMALL_PASSES:
        cell = tile_cell(f"{top.name}_fill_{metal}_{int(round(size * 1000))}", fill_layer, size, step)
        # Each pass repeats with a new origin until no tile fits, so that
        # narrow gaps off the first grid are filled too
        pitch = um(step)
        footprint = pya.Box(0, 0, pitch, pitch)
        top.fill_region_multi(free, cell.cell_index(), footprint,
                              pya.Vector(pitch, 0), pya.Vector(0, pitch), pya.Vector(0, 0), None, pya.Box())
        tiles = count_tiles(cell.cell_index())
        if tiles == 0:
            layout.delete_cell(cell.cell_index())
            continue
        fill_um2 += tiles * size * size
        summary.append(f"{tiles} x {size:g}")

        # What the next pass may fill: the free area less the pitch boxes
        shapes = top.begin_shapes_rec(fill_layer)
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index()])
        placed = pya.Region(shapes)
        free -= placed.sized(um((step - size) / 2))

    drawn_in_area = (drawn & area).area() * dbu * dbu
    print(f"metal_fill.py: {metal:7s} metal outside blocks {100 * drawn_in_area / area_um2:5.1f}%  "
          f"fill {100 * fill_um2 / area_um2:5.1f}%  tiles {', '.join(summary)}  {time.time() - start:.0f} s")

try:
    layout.write(output_path)
except RuntimeError as error:
    fail(f"cannot write {output_path}: {error}")
print(f"metal_fill.py: wrote {output_path} in {time.time() - start:.0f} s")
