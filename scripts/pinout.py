# Writes doc/pinout.rst, or doc/pinout_2_0.rst with --revision 2.0, from the routed layout and the scan chain list.
# Run with OpenROAD's Python: openroad -python -exit scripts/pinout.py --def LAYOUT.def --chains CHAINS --out RST

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "core"),
    "sg13g2_IOPadVss": ("VSS", "core"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O"),
}

# Test pins and the MBIST result, as the interface specification gives them
# (Test modes). Scan inputs and outputs come from the chain list.
TEST_USE = {
    "test_mode": "selects scan test",
    "scan_en": "scan shift enable",
    "mbist_en": "starts MBIST at the rise of rst_n",
    "rst_n": "held high in shift and capture",
    "rsp_data[0]": "MBIST done",
    "rsp_data[1]": "MBIST fail",
}

# Counter-clockwise seen from above, starting at the north end of the west side
SIDES = ("west", "south", "east", "north")


def read_chains(path):
    """{port: [use, ...]} from the chain lines of the stitching's list."""
    uses = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", line.strip())
            if not match:
                continue
            chain, clock, scan_in, scan_out, length = match.groups()
            uses.setdefault(scan_in, []).append(f"scan in, chain {chain}")
            uses.setdefault(scan_out, []).append(f"scan out, chain {chain}")
            uses.setdefault(clock, []).append(f"shift clock, chain {chain}")
    if not uses:
        raise RuntimeError(f"{path} lists no chain")
    return uses


def chain_list(uses):
    """'shift clock, chain 0', 'shift clock, chain 1' ... as 'shift clock, chains 0 to 5'."""
    clocks = [int(use.rsplit(" ", 1)[1]) for use in uses if use.startswith("shift clock")]
    others = [use for use in uses if not use.startswith("shift clock")]
    if len(clocks) > 1:
        others.append(f"shift clock, chains {min(clocks)} to {max(clocks)}")
    elif clocks:
        others.append(f"shift clock, chain {clocks[0]}")
    return others


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "south": y0, "east": die[2] - x1, "north": die[3] - y1}
    return min(distances, key=distances.get)


def opening(box, side):
    """The square at the outer end of a bond pad: all of the kit's bond pad, and the part of a longer
    one away from its pad cell."""
    x0, y0, x1, y1 = box
    size = min(x1 - x0, y1 - y0)
    return {"west": (x0, y0, x0 + size, y1), "south": (x0, y0, x1, y0 + size),
            "east": (x1 - size, y0, x1, y1), "north": (x0, y1 - size, x1, y1)}[side]


def ring_key(pad):
    """Place in the ring: down the west side, east along the south, up the east, west along the north."""
    x, y = pad["centre"]
    along = {"west": -y, "south": x, "east": y, "north": -x}[pad["side"]]
    return (SIDES.index(pad["side"]), along)


def pads_of(block, chain_uses):
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            raise RuntimeError(f"{inst.getName()} has no bond pad")
        side = side_of(layout_db.box(inst), die)
        bond_box = layout_db.box(bond)
        x0, y0, x1, y1 = opening(bond_box, side)
        cell_box = layout_db.box(inst)
        axis = 0 if side in ("west", "east") else 1
        pad = {
            "instance": inst.getName(),
            "cell": master,
            "side": side,
            "centre": ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu),
            "opening": (x1 - x0) / dbu,
            "bond": sorted(((bond_box[2] - bond_box[0]) / dbu, (bond_box[3] - bond_box[1]) / dbu)),
            "inset": abs(cell_box[axis] + cell_box[axis + 2] - (x0, y0)[axis] - (x1, y1)[axis]) / 2 / dbu,
            "drive": "",
            "test": "",
        }
        if master in SUPPLY_PADS:
            net_name, domain = SUPPLY_PADS[master]
            iterm = inst.findITerm(net_name.lower())
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
                raise RuntimeError(f"{inst.getName()} is not on {net_name}")
            pad.update(signal=net_name, direction="power" if "VDD" in net_name else "ground", supply=domain)
        else:
            iterm = inst.findITerm("pad")
            ports = iterm.getNet().getBTerms() if iterm and iterm.getNet() else []
            if len(ports) != 1:
                raise RuntimeError(f"{inst.getName()}: {len(ports)} ports on its pad pin")
            port = ports[0]
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(port.getIoType())
            if direction is None:
                raise RuntimeError(f"port {port.getName()} is {port.getIoType()}")
            drive = re.search(r"(\d+)mA$", master)
            if (direction == "out") != bool(drive):
                raise RuntimeError(f"{inst.getName()}: {direction} port on {master}")
            uses = chain_list(chain_uses.get(port.getName(), []))
            if port.getName() in TEST_USE:
                uses.append(TEST_USE[port.getName()])
            pad.update(signal=port.getName(), direction=direction, supply="I/O",
                       drive=f"{drive.group(1)} mA" if drive else "", test="; ".join(uses))
        pads.append(pad)
    pads.sort(key=ring_key)
    return die, dbu, pads


def bond_text(pads):
    """The bond pad and the pad cell's inset, as every pad has them."""
    shapes = {(round(pad["opening"], 3), *(round(side, 3) for side in pad["bond"]), round(pad["inset"], 3))
              for pad in pads}
    if len(shapes) != 1:
        raise RuntimeError(f"the bond pads differ: {sorted(shapes)}")
    square, width, length, inset = shapes.pop()
    longer = "" if (width, length) == (square, square) else (
        f" The layout's bond pad cell is {width:g} x {length:g} um, the kit's bond pad with {length - square:g} um "
        "more of its metal on the pad cell's side, and the coordinates are those of the kit's part.")
    return f"{square:g} x {square:g}", longer, f"{inset:g}"


def write(path, source, die, dbu, pads, revision=None):
    square, longer, inset = bond_text(pads)
    counts = {}
    for pad in pads:
        kind = pad["cell"] if pad["cell"] in SUPPLY_PADS else "signal"
        counts[kind] = counts.get(kind, 0) + 1
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    first, last = pads[0], pads[-1]
    paragraphs = [
        f"The chip has {len(pads)} pads in one ring on a die of {width:,.2f} x {height:,.2f} um: "
        f"{counts.get('signal', 0)} signal pads, {counts.get('sg13g2_IOPadVdd', 0)} core VDD and "
        f"{counts.get('sg13g2_IOPadVss', 0)} core VSS pads, and {counts.get('sg13g2_IOPadIOVdd', 0)} IOVDD "
        f"and {counts.get('sg13g2_IOPadIOVss', 0)} IOVSS pads. The table below is written from {source}.",

        f"Pad 1 is the northernmost pad of the west side (``{first['signal']}``), and the count runs "
        "counter-clockwise as seen from above the die: south down the west side, east along the south "
        f"side, north up the east side and west along the north side to pad {len(pads)} "
        f"(``{last['signal']}``). Coordinates are the centre of the {square} um bond pad in die "
        f"coordinates, with the origin at the die's south-west corner, seal ring included.{longer} The pad "
        f"cell is 80 um wide and 180 um deep, and its centre lies {inset} um further in from the die's edge "
        "than the bond pad's, on the same line.",

        "A signal pad drives or receives at the I/O supply (IOVDD and IOVSS) on the pad side and meets "
        "the core at VDD and VSS. Every pad cell joins all four supply rails of the ring. Outputs give "
        "their drive current. The test use comes from the stitching's scan chain list and from the "
        "interface specification (Test modes). Outside test every pin keeps its functional use.",
    ]
    target, title = ("pinout", "Amasya-SCP pinout") if revision is None else \
        (f"pinout-{revision}", f"Amasya-SCP pinout of revision {revision}")
    lines = [f".. Generated by scripts/pinout.py from {source} (make {target}). Do not edit.", "",
             title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    columns = ("pad", "side", "x (um)", "y (um)", "signal", "dir", "cell", "drive", "supply", "test use")
    rows = [columns]
    for number, pad in enumerate(pads, 1):
        signal = f"``{pad['signal']}``" if pad["direction"] in ("in", "out") else f"{pad['signal']} ({pad['instance']})"
        rows.append((str(number), pad["side"], f"{pad['centre'][0]:.1f}", f"{pad['centre'][1]:.1f}", signal,
                     pad["direction"], pad["cell"], pad["drive"], pad["supply"], pad["test"]))
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pinout: {len(pads)} pads, {counts.get('signal', 0)} signal, written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", help="a revision with a pinout of its own, such as 2.0")
    args = parser.parse_args()

    block = layout_db.load(args.layout, args.settings)
    die, dbu, pads = pads_of(block, read_chains(args.chains))
    if not pads:
        raise RuntimeError(f"no pads in {args.layout}")
    source = "the routed layout" if args.revision is None else f"the routed layout of revision {args.revision}"
    write(args.out, source, die, dbu, pads, args.revision)


try:
    main()
except (OSError, RuntimeError) as error:
    sys.exit(f"pinout: {error}")
