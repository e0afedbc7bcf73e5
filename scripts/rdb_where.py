"""Where the markers of KLayout report databases lie on a GDS, by rule."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--bucket", type=float, default=50.0)
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"rdb_where: no cell {args.top} in {args.gds}")
die = top.dbbox()

# Top-level instances by bucket
bucket = args.bucket
buckets = defaultdict(list)
pad_depth = 0.0
for inst in top.each_inst():
    box = inst.dbbox()
    name = inst.cell.name
    for x in range(int(box.left // bucket), int(box.right // bucket) + 1):
        for y in range(int(box.bottom // bucket), int(box.top // bucket) + 1):
            buckets[(x, y)].append((box, name))
    if name.startswith("sg13g2_IOPad") or name == "sg13g2_Corner":
        depth = min(box.right - die.left, die.right - box.left, box.top - die.bottom, die.top - box.bottom)
        pad_depth = max(pad_depth, depth)


# The largest instance under a point names it, so a macro wins over a via
# of the grid placed on top of it.
def under(point):
    found = [(box.area(), name) for box, name in buckets[(int(point.x // bucket), int(point.y // bucket))]
             if box.contains(point)]
    return max(found)[1] if found else "top-level shapes"


def edge(point):
    edges = {"west": point.x - die.left, "east": die.right - point.x,
             "south": point.y - die.bottom, "north": die.top - point.y}
    return min(edges.items(), key=lambda item: item[1])


def note(row, point):
    side, distance = edge(point)
    row["under"][under(point)] += 1
    row["part"][f"{side} pad ring" if distance <= pad_depth else "core"] += 1
    row["depth"].append(distance)


# Placements of a subcell in the top's coordinates
placements = {}


def placed(cell_name):
    if cell_name not in placements:
        cell = layout.cell(cell_name)
        if cell is None:
            sys.exit(f"rdb_where: no cell {cell_name} in {args.gds}")
        found = []
        walker = top.begin_instances_rec()
        walker.targets = [cell.cell_index()]
        while not walker.at_end():
            found.append(walker.dtrans() * walker.inst_dtrans())
            walker.next()
        placements[cell_name] = found
    return placements[cell_name]


number = r"-?[0-9.]+(?:e-?[0-9]+)?"
rows = defaultdict(lambda: {"markers": 0, "under": Counter(), "part": Counter(), "depth": []})
for path in args.reports:
    items = ElementTree.parse(path).getroot().find("items")
    if items is None:
        sys.exit(f"rdb_where: no item list in {path}")
    for item in items.iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell").split(":")[0]
        row = rows[(rule, cell)]
        row["markers"] += 1
        if cell != args.top:
            continue
        value = item.findtext("values/value") or ""
        coordinates = [float(text) for text in re.findall(number, value.split(":", 1)[-1])]
        if len(coordinates) < 2:
            sys.exit(f"rdb_where: no coordinates in a {rule} marker of {path}: {value}")
        xs, ys = coordinates[0::2], coordinates[1::2]
        note(row, db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

# Markers inside a subcell are given in the subcell's own coordinates, and
# stand for every placement of it. Its placements are listed instead.
for (rule, cell), row in rows.items():
    if cell == args.top:
        continue
    for trans in placed(cell):
        note(row, trans * layout.cell(cell).dbbox().center())


def listing(counts):
    return ", ".join(f"{name} {count}" for name, count in counts.most_common())


print(f"rdb_where: {args.gds}, die {die.width():.2f} x {die.height():.2f} um, "
      f"pad ring {pad_depth:.2f} um deep")
print("markers in the top by the instance under them and the part of the die;")
print("markers in a subcell by the placements of the subcell")
print(f"{'rule':22} {'cell':34} {'markers':>7}  where")
for (rule, cell), row in sorted(rows.items()):
    print(f"{rule:22} {cell:34} {row['markers']:7d}  {listing(row['under'])}")
    depth = f"{min(row['depth']):.1f} to {max(row['depth']):.1f} um from the die's edge"
    print(f"{'':22} {'':34} {'':7}  {listing(row['part'])}; {depth}")
print(f"{'total':57} {sum(row['markers'] for row in rows.values()):7d}")
