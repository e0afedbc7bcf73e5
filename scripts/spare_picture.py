# Picture of the spare sets over the floorplan, from the geometry that scripts/spare_cells.py writes.
# Run with a Python that has the klayout module: spare_picture.py --geometry JSON --image PNG

import argparse
import json
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow, 5 sparse) and line width
STYLES = {
    "die": (0xffffff, 0x404040, 1, 1),
    "pads": (0xb0b0b0, 0x808080, 0, 1),
    "core": (0xeef3e6, 0x6a8f3a, 0, 2),
    "notch": (0xffffff, 0x909090, 5, 1),
    "macros": (0x9fb7d9, 0x2f5597, 0, 1),
    "reach": (0xffffff, 0xe08080, 1, 1),
    "sets": (0xd00000, 0xd00000, 0, 1),
    "taken": (0xf08c00, 0xf08c00, 0, 1),
    "farthest": (0x000000, 0x000000, 0, 1),
    "farthest_revision": (0xf08c00, 0xf08c00, 0, 1),
}
SET_MARK_UM = 24.0
CROSS_UM = (60.0, 8.0)


def add_comment(path, text):
    """A PNG text chunk before the image's end, as the picture's own note of its generator."""
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rfind(b"IEND") - 4
    if end < 8:
        raise RuntimeError(f"{path} has no IEND chunk")
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--comment", help="a note written into the PNG, such as its generator")
    args = parser.parse_args()
    with open(args.geometry) as handle:
        geometry = json.load(handle)
    if not geometry.get("sets"):
        raise RuntimeError(f"{args.geometry} holds no spare set")

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spare_map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES, 1)}

    def add(name, shape):
        top.shapes(layers[name]).insert(shape)

    # Die, pads, the L and its notch, memories
    add("die", db.DBox(*geometry["die"]))
    for box in geometry["pads"]:
        add("pads", db.DBox(*box))
    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    notch_x, notch_y = geometry["notch"][:2]
    add("core", db.DPolygon([db.DPoint(core_x0, core_y0), db.DPoint(core_x1, core_y0), db.DPoint(core_x1, notch_y),
                             db.DPoint(notch_x, notch_y), db.DPoint(notch_x, core_y1), db.DPoint(core_x0, core_y1)]))
    add("notch", db.DBox(*geometry["notch"]))
    for box in geometry["macros"]:
        add("macros", db.DBox(*box))

    # Sets, their reach, those that revision 1.1 takes from, and the farthest point
    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    half = SET_MARK_UM / 2
    reach = geometry["reach"]
    for box in geometry["sets"]:
        x, y = centre(box)
        add("reach", db.DPolygon.ellipse(db.DBox(x - reach, y - reach, x + reach, y + reach), 96))
        add("sets", db.DBox(x - half, y - half, x + half, y + half))
    for box in geometry["taken"]:
        x, y = centre(box)
        add("taken", db.DBox(x - half, y - half, x + half, y + half))
    length, width = CROSS_UM
    for name in ("farthest", "farthest_revision"):
        if geometry[name] is None:
            continue
        x, y = geometry[name]
        add(name, db.DBox(x - length / 2, y - width / 2, x + length / 2, y + width / 2))
        add(name, db.DBox(x - width / 2, y - length / 2, x + width / 2, y + length / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("spare_map")
    view.max_hier()
    for number, (name, (fill, frame, dither, line)) in enumerate(STYLES.items(), 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color, node.frame_color = fill, frame
        node.dither_pattern, node.width = dither, line
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(*geometry["die"]).enlarged(20, 20))

    die_width = geometry["die"][2] - geometry["die"][0]
    die_height = geometry["die"][3] - geometry["die"][1]
    height = int(round(args.width * (die_height + 40) / (die_width + 40)))
    view.save_image(args.image, args.width, height)
    if args.comment:
        add_comment(args.image, args.comment)
    print(f"spare_picture: {len(geometry['sets'])} sets, {args.image}, {args.width} x {height} px")


try:
    main()
except (OSError, RuntimeError, KeyError) as error:
    sys.exit(f"spare_picture: {error}")
