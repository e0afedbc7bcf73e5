"""Stream the routed DEF to GDS with the layouts of every cell, macro and pad."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def defined_macros(lef):
    return set(re.findall(r"^\s*MACRO\s+(\S+)", Path(lef).read_text(), re.M))


def used_masters(def_file):
    masters = set()
    in_components = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def via_references(def_file):
    """Vias that the DEF's wiring places, known or not, arrays counted in full."""
    text = Path(def_file).read_text()
    wiring = text[text.index("\nSPECIALNETS"):text.index("END NETS")]
    count = 0
    for match in re.finditer(r"\)\s+([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", wiring):
        if match.group(1) not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            count += int(match.group(2) or 1) * int(match.group(3) or 1)
    return count


def find_view(name, kind, folders):
    for folder in folders:
        path = Path(folder) / kind / f"{name}.{kind}"
        if path.exists():
            return str(path)
    return None


def label_layers(map_file):
    """Pin and label layers of each routing layer, from the stream map."""
    pins, labels = {}, {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) < 4:
            continue
        if words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-len("/PIN")]] = (int(words[2]), int(words[3]))
    if not labels or set(labels) - set(pins):
        sys.exit(f"gds_merge: {map_file} gives no pin layer for the labels of {sorted(set(labels) - set(pins))}")
    return {name: (pins[name], labels[name]) for name in labels}


def label_every_pin_shape(layout, top, map_file):
    """A label in each pin shape of the top cell.

    The DEF reader writes one label for each port on each layer, so a port
    with two shapes on one layer (a bond pad and the join to its pad cell, on
    TopMetal2) has a label in only one of them. Each shape without a label
    takes the label of the shape that it touches; a shape that touches no
    label, or touches two, stops the merge."""
    added = 0
    for name, (pin, label) in label_layers(map_file).items():
        pin_index, label_index = layout.find_layer(*pin), layout.find_layer(*label)
        if pin_index is None:
            continue
        if label_index is None:
            label_index = layout.layer(*label)
        texts = [shape.text for shape in top.shapes(label_index).each(db.Shapes.STexts)]
        merged = list(db.Region(top.shapes(pin_index)).merged().each())
        for shape in top.shapes(pin_index).each():
            box = shape.bbox()
            if any(box.contains(text.trans.disp.to_p()) for text in texts):
                continue
            polygon = next(polygon for polygon in merged if polygon.inside(box.center()))
            names = {text.string: text for text in texts if polygon.inside(text.trans.disp.to_p())}
            if len(names) != 1:
                sys.exit(f"gds_merge: the {name} pin shape {box} touches {len(names)} labels")
            text = next(iter(names.values())).dup()
            text.trans = db.Trans(box.center() - db.Point())
            top.shapes(label_index).insert(text)
            added += 1
    return added


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--macro-views", nargs="+", default=[],
                    help="folders with lef/ and gds/ for masters that the libraries lack, searched in order")
parser.add_argument("--seal", help="seal ring GDS, flattened into the top cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# Views of every master
masters = used_masters(args.def_file)
lefs = list(args.lef)
gds_files = list(args.gds)
library_macros = set()
for lef in lefs:
    library_macros |= defined_macros(lef)
for master in sorted(masters - library_macros):
    lef = find_view(master, "lef", args.macro_views)
    gds = find_view(master, "gds", args.macro_views)
    if not lef or not gds:
        sys.exit(f"gds_merge: no LEF or GDS for {master}")
    lefs.append(lef)
    gds_files.append(gds)
    print(f"gds_merge: {master} from {Path(gds).parent.parent}")

# DEF with absolute LEF paths, so that no via depends on the working folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = str(Path(args.map).resolve())
config.lef_files = [str(Path(f).resolve()) for f in [args.tech_lef] + lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_net_names = False
config.produce_inst_names = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
added_labels = label_every_pin_shape(layout, top, args.map)

# Via cells stay; every master is emptied and marked as a ghost, so that its
# GDS takes its place whatever the conflict mode.
via_names = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_names.add(cell.name[len("VIA_"):])
        continue
    cell.clear()
    cell.ghost_cell = True

# A via that the reader could not resolve is dropped with a warning only, so
# the placed vias are counted against the DEF's wiring.
placed_vias = sum(instance.size() for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
wired_vias = via_references(args.def_file)
if placed_vias != wired_vias:
    sys.exit(f"gds_merge: {placed_vias} vias placed, the DEF's wiring has {wired_vias}")

# Shared subcells of two macro GDS files are renamed rather than merged.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
for gds in gds_files:
    layout.read(gds, gds_options)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Empty cells deeper down (the macros' bit-cell frames) are the macros' own.
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
if missing:
    sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

# Seal ring as plain shapes of the top cell. Its boundary must be the die.
if args.seal:
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    boundary = seal_top.bbox(seal.layer(39, 4))
    die = top.bbox(layout.layer(189, 4))
    if boundary != die:
        sys.exit(f"gds_merge: seal ring boundary {boundary} is not the die {die}")
    for index in seal.layer_indexes():
        target = layout.layer(seal.get_info(index))
        top.shapes(target).insert(seal_top.shapes(index))

# No time stamps, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds_merge: {len(masters)} masters, {placed_vias} vias of {len(via_names)} kinds, {added_labels} pin labels added, "
      f"{sum(1 for instance in top.each_inst() if not instance.cell.name.startswith('VIA_'))} cells, {time.time() - start:.0f} s, {args.out}")
