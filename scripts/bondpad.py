#!/usr/bin/env python3
"""Bond pad whose metal reaches further towards its pad cell, so that the opening sits further out."""

import argparse
import os

import klayout.db as db

METALS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
                 "TopMetal2": 134}


def write_lef(path, name, width, height):
    rects = "".join(f"      LAYER {layer} ;\n        RECT 0 0 {width:g} {height:g} ;\n" for layer in METALS)
    obstructions = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width:g} {height:g} ;\n"
                           for layer in ["Metal1"] + METALS)
    with open(path, "w") as lef:
        lef.write("VERSION 5.8 ;\n\n"
                  f"MACRO {name}\n  CLASS COVER ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n"
                  f"  SIZE {width:g} BY {height:g} ;\n  SYMMETRY X Y R90 ;\n  SITE sg13g2_ioSite ;\n"
                  f"  PIN pad\n    USE SIGNAL ;\n    PORT\n{rects}    END\n  END pad\n\n"
                  f"  OBS\n{obstructions}  END\nEND {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the kit's bond pad layout")
    parser.add_argument("--cell", default="bondpad_70x70")
    parser.add_argument("--name", default="amasya_bondpad")
    parser.add_argument("--extend", type=float, required=True, help="microns of metal added on the pad side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's cell as it is, and above it a strip of every metal of its pin
    source = db.Layout()
    source.read(args.gds)
    kit = source.cell(args.cell)
    if kit is None:
        raise SystemExit(f"bondpad: no cell {args.cell} in {args.gds}")
    box = kit.dbbox()
    if box.left != 0 or box.bottom != 0:
        raise SystemExit(f"bondpad: {args.cell} does not start at the origin: {box}")
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(args.name)
    copy = layout.create_cell(f"{args.name}_opening")
    copy.copy_tree(kit)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
    strip = db.DBox(0, box.top, box.right, box.top + args.extend)
    for metal in METALS:
        top.shapes(layout.layer(LAYER_NUMBERS[metal], 0)).insert(strip)

    os.makedirs(args.out, exist_ok=True)
    layout.write(os.path.join(args.out, f"{args.name}.gds"))
    write_lef(os.path.join(args.out, f"{args.name}.lef"), args.name, box.width(), box.height() + args.extend)
    print(f"bondpad: {args.name} {box.width():g} x {box.height() + args.extend:g} um, "
          f"the opening {args.extend:g} um further from the pad cell")


if __name__ == "__main__":
    main()
