"""Masks that differ between two GDS files, by a flat XOR of every layer."""

import argparse
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def layer_names(layer_properties):
    names = {}
    for properties in tree.parse(layer_properties).iter("properties"):
        name = properties.findtext("name")
        layer, _, datatype = properties.findtext("source", "").partition("@")[0].partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    return names


def drawn_layers(layout, top):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not top.bbox(index).empty()}


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--names", required=True, help="the kit's layer properties (.lyp), for layer names")
parser.add_argument("--may-change", nargs="+", required=True, metavar="LAYER",
                    help="layers, by name, that may differ; every other layer must be unchanged")
parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

names = layer_names(args.names)
open_numbers = set()
for name in args.may_change:
    numbers = {layer for (layer, _), full in names.items() if full.split(".")[0] == name}
    if not numbers:
        sys.exit(f"mask_list: no layer {name} in {args.names}")
    open_numbers |= numbers

layouts, tops = [], []
for path in (args.old, args.new):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_list: no cell {args.top} in {path}")
    layouts.append(layout)
    tops.append(top)
if layouts[0].dbu != layouts[1].dbu:
    sys.exit(f"mask_list: database units differ, {layouts[0].dbu} and {layouts[1].dbu} um")
pairs = sorted(drawn_layers(layouts[0], tops[0]) | drawn_layers(layouts[1], tops[1]))
if not pairs:
    sys.exit("mask_list: no shapes in either file")
read_seconds = time.time() - start

# One pass over the die in tiles for every layer at once. Each tile's XOR is
# clipped to the tile, and the pieces are merged again afterwards.
processor = db.TilingProcessor()
processor.dbu = layouts[0].dbu
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
differences = [db.Region() for _ in pairs]
script = []
for number, ((layer, datatype), difference) in enumerate(zip(pairs, differences)):
    for side, layout, top in zip(("old", "new"), layouts, tops):
        processor.input(f"{side}{number}", top.begin_shapes_rec(layout.layer(layer, datatype)))
    processor.output(f"xor{number}", difference)
    script.append(f"_output(xor{number}, (old{number} ^ new{number}) & _tile)")
processor.queue("; ".join(script))
processor.execute("mask_list")
xor_seconds = time.time() - start - read_seconds

# Table and verdict
lines = [f"{'layer':22} {'GDS':>7} {'xor area (um2)':>15} {'polygons':>9}  {'ECO':10} result"]
changed, fixed_changed = [], []
for (layer, datatype), difference in zip(pairs, differences):
    difference = difference.merged()
    name = names.get((layer, datatype), "-")
    area = difference.area() * layouts[0].dbu ** 2
    role = "may change" if layer in open_numbers else "fixed"
    result = "changed" if not difference.is_empty() else "unchanged"
    lines.append(f"{name:22} {f'{layer}/{datatype}':>7} {area:15.3f} {difference.count():9d}  {role:10} {result}")
    if not difference.is_empty():
        changed.append(name.split(".")[0] if name != "-" else str(layer))
        if role == "fixed":
            fixed_changed.append(f"{name} {layer}/{datatype} at {difference.bbox().to_dtype(layouts[0].dbu)}")

masks = sorted(set(changed), key=changed.index)
lines.append("")
lines.append(f"old: {args.old}")
lines.append(f"new: {args.new}")
lines.append(f"layers compared: {len(pairs)}, changed: {len(changed)}")
lines.append(f"masks to order: {', '.join(masks) if masks else 'none'}")
if fixed_changed:
    lines.append("mask_list: FAIL, fixed layers changed: " + "; ".join(fixed_changed))
else:
    lines.append(f"mask_list: PASS, only {', '.join(args.may_change)} may differ, and no other layer does")
lines.append(f"mask_list: read {read_seconds:.0f} s, xor {xor_seconds:.0f} s in {args.tile:g} um tiles "
             f"on {args.threads} threads")
with open(args.out, "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines))
if fixed_changed:
    sys.exit(1)
