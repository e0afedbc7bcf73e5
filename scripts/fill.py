"""Density fill of the merged chip GDS, in tiles, with a density estimate."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL, NOFILL, SLIT = 22, 23, 24
ACTIV, GATPOLY, TRANS, EDGE_SEAL, NO_METAL_FILL = 1, 5, 26, 39, 160
PASSIV, DFPAD = 9, 41
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FRONT_END = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
             (31, 0), (32, 0), (46, 21), (1, NOFILL), (5, NOFILL)]
TILE_UM = 400.0
WINDOW_TILES = 2
SEAL_SPACE = 5.0
PAD_SPACE = 11.3
ROW_UM = 3.78

# Global density limits of the kit's rules, and the datatypes that count
DENSITY = {"Activ": (ACTIV, (0.35, 0.55)), "GatPoly": (GATPOLY, (0.15, 1.0))}
DENSITY.update({name: (number, (0.35, 0.60)) for name, number in METALS.items() if "Top" not in name})
DENSITY.update({name: (number, (0.25, 0.70)) for name, number in METALS.items() if "Top" in name})


def metal_passes(number, size, step, narrow, small_space=0.6):
    """Large squares first, then small squares, then bars along the routing
    direction in the channels between wires that the squares do not fit.
    The later passes keep 0.8 um from earlier fill, so that they fill the
    channels but not the gaps of the first lattice."""
    passes = [dict(shapes=[(0, 0, size, size, number)], step=(step, step), gap=0.0, space=1.0),
              dict(shapes=[(0, 0, 2.0, 2.0, number)], step=(2.6, 2.6), gap=0.8, space=small_space)]
    if narrow:
        width, height = (1.0, 4.0) if narrow == "vertical" else (4.0, 1.0)
        passes.append(dict(shapes=[(0, 0, width, height, number)], step=(width + 0.42, height + 0.42),
                           gap=0.8, space=0.42))
    return passes


# Each fill: the layers it draws, its passes (shapes of one fill cell in um,
# its lattice step, the gap to fill of earlier passes and the space to drawn
# shapes), and the space to the outlines that it keeps out of.
#
# Activ and GatPoly fill are drawn side by side in one cell, never across
# each other: GatPoly fill over Activ fill would extract as a floating
# transistor in the kit's LVS. Every other row is shifted by half a cell, so
# that a GatPoly bar faces Activ above and below and the rows can close up
# to the Activ space. The front-end fill keeps 1.5 um (AFil.i, the largest
# of its spaces) from every cell outline and front-end shape.
FILLS = {
    "Activ, GatPoly": dict(layers=[ACTIV, GATPOLY], outline=1.5, passes=[dict(
        shapes=[(0, 0, 2.6, 4.2, ACTIV), (2.9, 0, 4.7, 4.2, GATPOLY)],
        step=(5.0, 4.65), shift=2.5, gap=0.0, space=1.5)]),
    "Metal1": dict(layers=[8], outline=1.0, passes=metal_passes(8, 5.0, 6.2, None, small_space=1.0)),
    "Metal2": dict(layers=[10], outline=1.0, passes=metal_passes(10, 5.0, 6.2, "vertical")),
    "Metal3": dict(layers=[30], outline=1.0, passes=metal_passes(30, 4.0, 6.3, "horizontal")),
    "Metal4": dict(layers=[50], outline=1.0, passes=metal_passes(50, 4.0, 6.3, "vertical")),
    "Metal5": dict(layers=[67], outline=1.0, passes=metal_passes(67, 4.0, 6.3, "horizontal")),
    "TopMetal1": dict(layers=[126], outline=3.0, passes=[dict(
        shapes=[(0, 0, 8.0, 8.0, 126)], step=(12.0, 12.0), gap=0.0, space=3.0)]),
    "TopMetal2": dict(layers=[134], outline=3.0, passes=[dict(
        shapes=[(0, 0, 8.0, 8.0, 134)], step=(12.0, 12.0), gap=0.0, space=3.0)]),
}
TRANS_SPACE = {8: 1.0, 10: 1.0, 30: 1.0, 50: 1.0, 67: 1.0, 126: 4.9, 134: 4.9}
# Space between fill shapes of one layer, after the kit's fill rules
FILL_SPACE = {ACTIV: 0.42, GATPOLY: 0.8, 126: 3.0, 134: 3.0}
FILL_SPACE.update({number: 0.42 for number in METALS.values() if number not in FILL_SPACE})

# Scratch layers for the outlines, so that each tile finds them by a box
# query: every instance on one, and for each metal the macros and pads that
# have shapes on that metal
CORE_OUTLINES = (1000, 0)
HARD_OUTLINES = 1001

layout = None
top = None
zone = None


def um(value):
    return int(round(value / layout.dbu))


def region_of(layers, box, depth=None):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec_touching(index, box)
            if depth is not None:
                shapes.max_depth = depth
            region.insert(shapes)
    return region


def fill_pass(region, spec, scratch, cells):
    """Fill cells placed into each polygon of the region, each polygon at its
    own best origin; returns the shapes by layer number."""
    key = id(spec)
    if key not in cells:
        cell = layout.create_cell(f"FILL_{len(cells)}")
        for x1, y1, x2, y2, number in spec["shapes"]:
            cell.shapes(layout.layer(number, FILL)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
        cells[key] = cell
    cell = cells[key]
    step_x, step_y = spec["step"]
    scratch.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(step_x), 0),
                        db.Vector(um(spec.get("shift", 0.0)), um(step_y)), None)
    shapes = {number: db.Region() for *_, number in spec["shapes"]}
    boxes = [(number, db.Box(um(x1), um(y1), um(x2), um(y2))) for x1, y1, x2, y2, number in spec["shapes"]]
    for instance in scratch.each_inst():
        for transformation in instance.cell_inst.each_trans():
            for number, box in boxes:
                shapes[number].insert(box.transformed(transformation))
    scratch.clear_insts()
    return shapes


def fill_tile(name, tile, scratch, cells):
    fill_spec = FILLS[name]
    feol = ACTIV in fill_spec["layers"]
    reach = um(15.0)
    window = tile.enlarged(reach, reach)

    # Open area: inside the seal ring and this tile, less a strip along the
    # tile's edges of just over half the largest fill space of the layers
    # drawn, so that fill of neighbouring tiles keeps that space.
    edge = um(max(FILL_SPACE[number] for number in fill_spec["layers"]) / 2 + 0.01)
    open_area = zone & db.Region(tile.enlarged(-edge, -edge))
    if feol:
        # Every cell's front-end shapes lie inside its outline, so only the
        # top cell's own front-end shapes are read.
        open_area -= region_of([CORE_OUTLINES], window).sized(um(fill_spec["outline"]))
        drawn = region_of(FRONT_END, window, 0)
    else:
        number = fill_spec["layers"][0]
        open_area -= region_of([(HARD_OUTLINES, number)], window).sized(um(fill_spec["outline"]))
        open_area -= region_of([(number, NOFILL), (NO_METAL_FILL, 0)], window)
        open_area -= region_of([(TRANS, 0)], window).sized(um(TRANS_SPACE[number]))
        drawn = region_of([(number, 0), (number, 2)], window)

    filled = {}
    placed = db.Region()
    for spec in fill_spec["passes"]:
        region = open_area - drawn.sized(um(spec["space"]))
        if not placed.is_empty():
            region -= placed.sized(um(spec["gap"]))
        for number, shapes in fill_pass(region, spec, scratch, cells).items():
            filled.setdefault(number, db.Region()).insert(shapes)
            placed += shapes

    # Polygons of one pass that meet at a corner are filled each from its own
    # origin, so shapes can come closer than the fill space there: both
    # shapes of such a pair are dropped.
    for number, shapes in filled.items():
        pairs = shapes.space_check(um(FILL_SPACE[number]))
        if not pairs.is_empty():
            filled[number] = shapes.not_interacting(pairs.polygons(1))

    # Density of the tile proper, drawn and fill, for each layer
    areas = {}
    tile_region = db.Region(tile)
    for number in fill_spec["layers"]:
        counted = region_of([(number, 0), (number, 2), (number, FILL)] + ([(ACTIV, 20)] if number == ACTIV else []), tile)
        counted += filled.get(number, db.Region())
        counted -= region_of([(number, SLIT)], tile)
        areas[number] = (counted & tile_region).area()
    boxes = {number: [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]
             for number, region in filled.items()}
    return boxes, areas


def fill_row(job):
    name, row = job
    start = time.time()
    die = top.bbox()
    step = um(TILE_UM)
    scratch = layout.create_cell("FILL_SCRATCH")
    cells = {}
    boxes, areas = {}, {}
    for column in range((die.width() + step - 1) // step):
        tile = db.Box(die.left + column * step, die.bottom + row * step,
                      min(die.left + (column + 1) * step, die.right),
                      min(die.bottom + (row + 1) * step, die.top))
        tile_boxes, tile_areas = fill_tile(name, tile, scratch, cells)
        for number, layer_boxes in tile_boxes.items():
            boxes.setdefault(number, []).extend(layer_boxes)
        for number, area in tile_areas.items():
            areas[(number, column, row)] = area
    return boxes, areas, time.time() - start


def window_range(areas, number, die):
    step = um(TILE_UM)
    tiles = {(column, row): area for (layer, column, row), area in areas.items() if layer == number}
    columns = max(column for column, _ in tiles) + 1
    rows = max(row for _, row in tiles) + 1
    values = []
    for row in range(rows - WINDOW_TILES + 1):
        for column in range(columns - WINDOW_TILES + 1):
            area = sum(tiles[(column + i, row + j)] for i in range(WINDOW_TILES) for j in range(WINDOW_TILES))
            width = min((column + WINDOW_TILES) * step, die.width()) - column * step
            height = min((row + WINDOW_TILES) * step, die.height()) - row * step
            values.append(area / (width * height))
    return min(values), max(values)


def main():
    global layout, top, zone
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fill", nargs="+", choices=list(FILLS), default=list(FILLS), metavar="FILL",
                        help="fills to draw, of " + "; ".join(FILLS))
    parser.add_argument("--keep-fill", metavar="GDS",
                        help="GDS whose top cell gives the fill of every layer that is not drawn")
    args = parser.parse_args()
    start = time.time()
    kept = [number for name in FILLS if name not in args.fill for number in FILLS[name]["layers"]]
    if kept and not args.keep_fill:
        sys.exit("fill: a layer that is not filled needs --keep-fill")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top}")

    # Inside the seal ring, clear of it by more than the Activ space to it
    seal = db.Region(top.shapes(layout.layer(EDGE_SEAL, 0))).merged()
    if seal.is_empty():
        sys.exit("fill: no seal ring in the top cell")
    zone = seal.holes().sized(-um(SEAL_SPACE))

    # No fill of any layer near the pad openings. The kit's pad rules keep
    # Activ 11.2 um from them (Pad.d1R). The metals are kept out as well, so
    # that bonding stress meets no fill.
    openings = region_of([(PASSIV, 0)], top.bbox()) & region_of([(DFPAD, 0)], top.bbox())
    if openings.is_empty():
        sys.exit("fill: no pad openings in the layout")
    zone -= openings.merged().sized(um(PAD_SPACE))

    # Every cell keeps front-end fill out. Macros and pads keep out the fill
    # of each metal on which they have shapes; the memories have none above
    # Metal4, so Metal5 and the top metals are filled over them. A standard
    # cell is one row tall.
    core_outlines = top.shapes(layout.layer(*CORE_OUTLINES))
    hard_outlines = {number: top.shapes(layout.layer(HARD_OUTLINES, number)) for number in METALS.values()}
    masters = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        core_outlines.insert(box)
        if box.height() <= um(2 * ROW_UM):
            continue
        if instance.cell_index not in masters:
            masters[instance.cell_index] = [
                number for number in METALS.values()
                if any(not instance.cell.bbox(index).empty()
                       for index in [layout.find_layer(number, 0), layout.find_layer(number, 2)]
                       if index is not None)]
        for number in masters[instance.cell_index]:
            hard_outlines[number].insert(box)

    # One job for each row of tiles of each fill
    rows = (top.bbox().height() + um(TILE_UM) - 1) // um(TILE_UM)
    jobs = [(name, row) for name in args.fill for row in range(rows)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        parts = pool.map(fill_row, jobs, chunksize=1)
    for number, datatype in [CORE_OUTLINES] + [(HARD_OUTLINES, number) for number in METALS.values()]:
        layout.delete_layer(layout.find_layer(number, datatype))

    boxes, areas, seconds = {}, {}, {}
    for (name, _), (part_boxes, part_areas, part_seconds) in zip(jobs, parts):
        for number, layer_boxes in part_boxes.items():
            boxes.setdefault(number, []).extend(layer_boxes)
        areas.update(part_areas)
        seconds[name] = seconds.get(name, 0.0) + part_seconds

    die = top.bbox()
    print(f"{'layer':10} {'fill shapes':>11} {'global':>7} {'window min':>10} {'window max':>10} {'limits':>12}")
    failed = []
    for name, (number, (minimum, maximum)) in DENSITY.items():
        if number in kept:
            continue
        shapes = top.shapes(layout.layer(number, FILL))
        for box in boxes.get(number, []):
            shapes.insert(db.Box(*box))
        density = sum(area for (layer, _, _), area in areas.items() if layer == number) / die.area()
        low, high = window_range(areas, number, die)
        print(f"{name:10} {len(boxes.get(number, [])):11d} {density:7.1%} {low:10.1%} {high:10.1%} "
              f"{minimum:5.0%}..{maximum:4.0%}")
        if not minimum <= density <= maximum:
            failed.append(name)

    # Fill of the other layers exactly as in the given GDS. Only its top
    # cell's own shapes are taken: fill in the cells comes with the cells.
    if kept:
        reference = db.Layout()
        reference.read(args.keep_fill)
        reference_top = reference.cell(args.top)
        if reference_top is None:
            sys.exit(f"fill: no cell {args.top} in {args.keep_fill}")
        for name, (number, _) in DENSITY.items():
            if number not in kept:
                continue
            index = reference.find_layer(number, FILL)
            if index is None or reference_top.shapes(index).is_empty():
                sys.exit(f"fill: no {name} fill in {args.keep_fill}")
            shapes = top.shapes(layout.layer(number, FILL))
            shapes.insert(reference_top.shapes(index))
            print(f"{name:10} {shapes.size():11d} kept from {args.keep_fill}")
    print("fill: CPU time by fill: " + ", ".join(f"{name} {value:.0f} s" for name, value in seconds.items()))

    # No time stamps, so that the same merged GDS gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"fill: {args.out} in {time.time() - start:.0f} s")
    if failed:
        sys.exit(f"fill: global density out of limits on {', '.join(failed)}")


if __name__ == "__main__":
    main()
