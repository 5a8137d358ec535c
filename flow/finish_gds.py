# -----------------------------------------------------------------------------
# finish_gds.py : seal ring and density fill in the top cell
# -----------------------------------------------------------------------------

import argparse
import collections
import multiprocessing
import time

import klayout.db as db

# =============================================================================
# Layers and fill rules
# =============================================================================

ACTIV, GATPOLY, CONT, NSD_BLOCK = (1, 0), (5, 0), (6, 0), (7, 21)
PSD, SALBLOCK, NWELL, NBULAY = (14, 0), (28, 0), (31, 0), (32, 0)
TRANS, EDGESEAL, NOMETFILLER = (26, 0), (39, 0), (160, 0)
FILLER, NOFILL, SLIT = 22, 23, 24

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

# Shape size and pitch in um, and clearance to drawn shapes on the layer.
# Sizes follow the kit's filler rules (MFil, TM1Fil, TM2Fil), and each
# clearance adds 0.03 um or more to the rule's minimum space. Metal2 gets
# squares of the widest fill, being the sparsest layer of the routing, and
# Metal3 to Metal5 a sparser grid, since the pads alone bring them near the
# 60% global maximum.
METAL_FILL = {
    #  layer        width  height  x pitch  y pitch  clearance  over macros
    "Metal1":    (  5.0,   2.0,    6.2,     3.78,    0.45,      False),
    "Metal2":    (  5.0,   5.0,    6.2,     6.2,     0.45,      False),
    "Metal3":    (  5.0,   2.0,    6.6,     3.6,     0.45,      False),
    "Metal4":    (  2.0,   5.0,    3.6,     6.6,     0.45,      False),
    "Metal5":    (  5.0,   2.0,    6.6,     3.6,     0.45,      True),
    "TopMetal1": (  5.0,  10.0,    8.0,    13.0,     3.10,      True),
    "TopMetal2": ( 10.0,   5.0,   13.0,     8.0,     3.10,      True),
}

# Where routing leaves no room for those shapes, strips along the layer's
# direction and then squares of the smallest fill width (MFil.a1, 1 um) go
# in the gaps, 0.45 um apart (MFil.b wants 0.42) and 0.43 um from wires and
# vias (MFil.c wants 0.42). The centre band needs them to reach 25% of
# Metal2 and Metal3 in every 800 um window.
STRIP, SQUARE, FILL_SPACE, WIRE_SPACE = (2.0, 1.0), (1.0, 1.0), 0.45, 0.43
GRID = 0.005

# Activ squares on the kit's own grid, whose odd columns move up by half a
# pitch, each crossed by a GatPoly bar with 0.3 um end caps (GFil.j wants
# 0.18). The kit's separate GatPoly grid would leave bar ends on the squares,
# and reaches only 28% against 38% here, where the global GatPoly minimum of
# 15% is hard to reach past the pad ring.
ACTIV_BOX, ACTIV_PITCH, ACTIV_SHIFT = (3.4, 3.4), (5.0, 5.0), (0.0, 2.5)
GATPOLY_BAR = (-0.3, 0.5, 3.7, 2.9)

# Tiles read only the shapes near them and own the fill shapes whose lower
# left corner lies in them. The kit's windows are 800 um at a 400 um step.
TILE = 100.0
MARGIN = 15.0
WINDOW = 800.0
WINDOW_STEP = 400.0

# Pads, bond pads and macros take no fill and are read as outlines only,
# since their layouts hold most of the die's shapes.
SOLID = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad*", "RM_IHPSG13*"]

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=8)
arguments = parser.parse_args()

started = time.time()


def progress(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


layout = db.Layout()
layout.read(arguments.input)
top = layout.cell(arguments.top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# =============================================================================
# Seal ring
# =============================================================================

# The kit's generator draws the ring in a layout of its own. Its shapes go
# into the top cell, flat.
seal = db.Layout()
seal.read(arguments.seal)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    shapes = db.Region(seal.top_cell().begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
die_box = db.Box(0, 0, top.bbox().right, top.bbox().top)
inside_ring = db.Region(top.begin_shapes_rec(layer(EDGESEAL))).merged().holes().merged()
progress(f"seal ring added, {inside_ring.area() * dbu * dbu / 1e6:.3f} mm2 inside it")

macros = db.Region()
pads = db.Region()
for child in top.each_inst():
    name = child.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(child.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(child.bbox())
macros.merge()
pads.merge()

# Metal1 fill sits midway between the row rails, so its rows follow theirs.
# Rails are told from the few long Metal1 wires by their width.
rails = sorted({box.center().y for box in (shape.bbox() for shape in top.shapes(layer((8, 0))).each())
                if box.width() > um(100.0) and um(0.3) < box.height() < um(1.0)})
if len(rails) < 2:
    raise SystemExit("finish_gds.py: no Metal1 row rails found in the top cell")
steps = collections.Counter(upper - lower for lower, upper in zip(rails, rails[1:]))
rail_pitch = steps.most_common(1)[0][0] * dbu
rail_origin = rails[0] * dbu
progress(f"{len(rails)} Metal1 rails, {rail_pitch:.2f} um apart")

# =============================================================================
# Keep-outs and fill of one tile
# =============================================================================


def near(pair, box, solid_too=False):
    shapes = top.begin_shapes_rec_overlapping(layer(pair), box)
    if not solid_too:
        for pattern in SOLID:
            shapes.unselect_cells(pattern)
    return db.Region(shapes).merged()


def outlines_near(box):
    """Outlines of the cells near box. Device layers never go over a cell."""
    region = db.Region()
    for child in top.each_overlapping_inst(box):
        if not child.cell.name.startswith("VIA"):
            region.insert(child.bbox())
    return region


def sized(region, amount):
    return region.sized(um(amount))


def edge_band(region, amount):
    return region.sized(um(amount)) - region.sized(-um(amount))


def bricks(tile, area, box, pitch, shift=(0.0, 0.0), origin=(0.0, 0.0)):
    """Boxes on a grid from origin whose odd rows move by shift[0] and odd
    columns by shift[1]: those with their corner in tile and wholly inside
    area."""
    width, height = um(box[0]), um(box[1])
    shapes = db.Region()
    for column in range(int((tile.left * dbu - origin[0]) / pitch[0]) - 2, int((tile.right * dbu - origin[0]) / pitch[0]) + 3):
        for row in range(int((tile.bottom * dbu - origin[1]) / pitch[1]) - 2, int((tile.top * dbu - origin[1]) / pitch[1]) + 3):
            x = um(origin[0] + column * pitch[0] + (row % 2) * shift[0])
            y = um(origin[1] + row * pitch[1] + (column % 2) * shift[1])
            if tile.left <= x < tile.right and tile.bottom <= y < tile.top:
                shapes.insert(db.Box(x, y, x + width, y + height))
    return shapes.inside(area)


def on_grid(value):
    """value in database units, down to the 5 nm manufacturing grid"""
    return value - value % um(GRID)


def packed(tile, area, box, space, offsets=4):
    """Boxes packed into area within tile, kept half a space from the tile's
    edge so that neighbouring tiles keep the space too. Each pass puts grid
    points from another offset into the region of free box centres, and
    takes what each placed box excludes out of it."""
    width, height, gap = um(box[0]), um(box[1]), um(space)
    room = area & db.Region(tile.enlarged(-gap // 2, -gap // 2))
    centres = room.sized(-(width // 2), -(height // 2), 2)
    pitch_x, pitch_y = width + gap, height + gap
    shapes = db.Region()
    for step in range(offsets * offsets):
        if centres.is_empty():
            break
        points = db.Region()
        x = tile.left + on_grid((step % offsets) * pitch_x // offsets)
        while x < tile.right:
            y = tile.bottom + on_grid((step // offsets) * pitch_y // offsets)
            while y < tile.top:
                points.insert(db.Box(x, y, x + 1, y + 1))
                y += pitch_y
            x += pitch_x
        placed = db.Region()
        for point in points.inside(centres).each():
            corner = point.bbox().p1
            placed.insert(db.Box(corner.x - width // 2, corner.y - height // 2,
                                 corner.x - width // 2 + width, corner.y - height // 2 + height))
        shapes += placed
        centres -= placed.sized(width - width // 2 + gap - 1, height - height // 2 + gap - 1, 2)
    return shapes


def fill_tile(tile):
    """{(layer, datatype): boxes} of fill for one tile."""
    search = tile.enlarged(um(MARGIN), um(MARGIN))
    ring = inside_ring & db.Region(search)
    if ring.is_empty():
        return {}
    fills = {}
    cells = outlines_near(search)
    nwell = near(NWELL, search)
    nbulay = near(NBULAY, search)
    trans = near(TRANS, search)
    activ = near(ACTIV, search)
    gatpoly = near(GATPOLY, search)
    cont = near(CONT, search)

    # Keep-outs as the kit's own filler script draws them (AFil.c to .e,
    # GFil.d to .f), plus every cell outline at 1.1 um. A square and its bar
    # go in together, where both fit.
    keepout = (sized(cells, 1.1) + sized(activ, 1.1) + sized(gatpoly, 1.1) + sized(cont, 1.1)
               + sized(near(PSD, search), 1.1) + sized(near(NSD_BLOCK, search), 1.1)
               + sized(near(SALBLOCK, search), 1.1)
               + edge_band(nwell, 1.1) + edge_band(nbulay, 1.1) + sized(trans, 1.1)
               + near((ACTIV[0], NOFILL), search) + near((GATPOLY[0], NOFILL), search))
    left, bottom, right, top_edge = GATPOLY_BAR
    pairs = bricks(tile, ring - keepout, (right - left, ACTIV_BOX[1]), ACTIV_PITCH, ACTIV_SHIFT, (left, 0.0))
    squares = db.Region()
    bars = db.Region()
    for polygon in pairs.each():
        corner = polygon.bbox().p1
        squares.insert(db.Box(corner.x + um(-left), corner.y, corner.x + um(ACTIV_BOX[0] - left), corner.y + um(ACTIV_BOX[1])))
        bars.insert(db.Box(corner.x, corner.y + um(bottom), corner.x + um(right - left), corner.y + um(top_edge)))
    fills[ACTIV[0], FILLER] = squares
    fills[GATPOLY[0], FILLER] = bars

    # Metal keeps clear of pads, and of the macros up to Metal4, which the
    # macros block.
    common = sized(trans, 1.0) + near(NOMETFILLER, search)
    for name, number in METALS.items():
        width, height, x_pitch, y_pitch, clearance, over_macros = METAL_FILL[name]
        wires = near((number, 0), search) + near((number, 2), search)
        others = (near((number, NOFILL), search) + near((number, SLIT), search) + common
                  + sized(pads & db.Region(search), clearance))
        if not over_macros:
            others += sized(macros & db.Region(search), clearance)
        origin = (0.0, 0.0)
        if name == "Metal1":
            y_pitch = rail_pitch
            origin = (0.0, rail_origin + (rail_pitch - height) / 2)
        area = ring - sized(wires, clearance) - others
        shapes = bricks(tile, area, (width, height), (x_pitch, y_pitch), origin=origin)
        if not name.startswith("Top"):
            nearby = bricks(search, area, (width, height), (x_pitch, y_pitch), origin=origin)
            area = ring - sized(wires, WIRE_SPACE) - others - sized(nearby, FILL_SPACE)
            for box in ((STRIP if width > height else STRIP[::-1]), SQUARE):
                found = packed(tile, area, box, FILL_SPACE)
                shapes += found
                area -= sized(found, FILL_SPACE)
        fills[number, FILLER] = shapes
    return fills


DENSITY_LAYERS = [("Activ", 1), ("GatPoly", 5)] + list(METALS.items())


def fill_column(left):
    """Fill boxes of a column of tiles, and each tile's layer areas with its
    own fill counted in."""
    boxes = {}
    areas = {}
    for bottom in range(die_box.bottom, die_box.top, um(TILE)):
        tile = db.Box(left, bottom, left + um(TILE), bottom + um(TILE))
        fills = fill_tile(tile)
        for pair, region in fills.items():
            found = boxes.setdefault(pair, [])
            for polygon in region.each():
                box = polygon.bbox()
                found.append((box.left, box.bottom, box.right, box.top))
        for name, number in DENSITY_LAYERS:
            drawn = near((number, 0), tile, solid_too=True) - near((number, SLIT), tile, solid_too=True)
            area = (drawn & db.Region(tile)).area()
            if (number, FILLER) in fills:
                area += (fills[number, FILLER] - drawn).area()
            areas[name, left, bottom] = area
    return boxes, areas


# =============================================================================
# Fill, column by column in parallel
# =============================================================================

columns = list(range(die_box.left, die_box.right, um(TILE)))
counts = {}
areas = {}
with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    for boxes, column_areas in pool.imap_unordered(fill_column, columns):
        for pair, found in boxes.items():
            shapes = top.shapes(layer(pair))
            for box in found:
                shapes.insert(db.Box(*box))
            counts[pair] = counts.get(pair, 0) + len(found)
        areas.update(column_areas)
        progress(f"{len(areas) // len(DENSITY_LAYERS)} of {len(columns) ** 2} tiles filled")
progress("fill shapes: " + ", ".join(f"{pair[0]}/{pair[1]} {count}" for pair, count in sorted(counts.items())))

# =============================================================================
# Density, as the kit's deck counts it
# =============================================================================

chip_area = die_box.area()
window, step = um(WINDOW), um(WINDOW_STEP)
rows = []
for name, _ in DENSITY_LAYERS:
    shares = []
    for x in range(die_box.left, die_box.right - window + 1, step):
        for y in range(die_box.bottom, die_box.top - window + 1, step):
            covered = sum(area for (layer_name, left, bottom), area in areas.items()
                          if layer_name == name and x <= left < x + window and y <= bottom < y + window)
            shares.append(covered / (window * window))
    total = sum(area for (layer_name, _, _), area in areas.items() if layer_name == name)
    rows.append((name, total / chip_area, min(shares), max(shares)))

with open(arguments.report, "w") as report:
    report.write(f"{'layer':<10} {'global %':>9} {'window min %':>13} {'window max %':>13}\n")
    for name, share, low, high in rows:
        report.write(f"{name:<10} {100 * share:9.1f} {100 * low:13.1f} {100 * high:13.1f}\n")
print(open(arguments.report).read(), flush=True)

options = db.SaveLayoutOptions()
options.write_context_info = False
options.select_cell(top.cell_index())
layout.write(arguments.output, options)
progress(f"{arguments.output} written")
