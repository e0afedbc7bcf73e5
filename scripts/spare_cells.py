# Writes doc/spare_cells.rst and the geometry for its picture from the routed layout of release 1.0,
# with the cells that revision 1.1 takes from the routed layout of that revision, or the map of
# revision 2.0 from its own layout (--own 2.0, no --revision-def).
# Run with OpenROAD's Python: openroad -python -exit scripts/spare_cells.py --def LAYOUT.def \
#   --revision-def LAYOUT_1_1.def --out RST --geometry JSON

import argparse
import json
import os
import re
import sys
import textwrap

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

MEMBER = re.compile(r"spare_(\d+)_(\d+)$")
TIE = re.compile(r"spare_(\d+)_(flops|gates)_tie_(\d+)$")
STEP_UM = 5.0
REACH_UM = 250.0
SHARE_PCT = 1.5

# How a metal-only change takes a spare cell
METAL_ONLY = [
    "A metal-only change leaves every front-end layer and the contacts as they are (Activ, GatPoly, the "
    "implants and Cont), so it can only rewire cells that are already placed. It may change Metal1 to "
    "Metal5 and the vias between them (Via1 to Via4). The router's signal wires run on Metal2 to Metal5 and "
    "reach the cells' Metal1 pins through Via1, and new wires should do the same. TopMetal1, TopMetal2, "
    "TopVia1, TopVia2 and the Metal5 straps over the memories carry the power grid and the pad links and "
    "are left alone, and so are the Metal1 rails. No wire may enter the notch.",

    "To take a cell, the nearest set in the table above is picked, and each input that the change needs "
    "is cut from its tie net. The cut removes the Via1 on the pin and the Metal2 of the tie net up to its "
    "next branch, so the tie cell keeps holding the inputs that stay unused. The new net is then routed "
    "to the pin, and the cell's output, which is open, to its loads. An input that stays tied low must "
    "suit the new function: it holds a nand2's output high, turns a nor2 into an inverter of its other "
    "input and leaves a mux2 on A0. The ties give no logic one, but the set's inverter "
    "(``spare_NN_{inverter}``) has its input tied low, so its output is a one that a change can route to "
    "an input that must stay high.",

    "A spare flop is held in reset, because its RESET_B is tied low. A flop taken into use gets RESET_B "
    "from a reset of the ``clk`` domain, or from the inverter's one, and D from its logic. Its clock pin "
    "is already on a leaf of the ``clk`` tree, so a flop for another clock must be cut from that leaf and "
    "the tree's timing checked again. A flop taken into use also joins a ``clk`` scan chain, with SCE "
    "from ``scan_en``, SCD and Q wired in the chain's order and the chain list updated, because the "
    "floorplan check holds every working flop to exactly one chain and leaves only the free spare flops "
    "out.",

    "After the change the layout is extracted again and goes through timing, DRC and LVS, and the fill of "
    "every metal layer that the change touched is drawn again, since fill lies between the wires on Metal1 "
    "to Metal5. The spare check and the floorplan check tell a taken cell from a free one by its "
    "connections (an input off its set's tie nets, or an output on a net), so the spare-cell map stays as "
    "the release wrote it, and the share and reach of the free cells are checked again on the new layout.",
]


def tie_of(iterm):
    """How an input pin is held: by a tie cell, or on a clock net."""
    net = iterm.getNet()
    if net is None:
        raise RuntimeError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is open")
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
        level = "low" if drivers[0].getMTerm().getName() == "L_LO" else "high"
        return level, drivers[0].getInst().getName()
    if net.getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
        return "clock", net.getName()
    raise RuntimeError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is on {net.getName()}")


def read_sets(block):
    dbu = block.getDbUnitsPerMicron()
    sets = {}
    for inst in block.getInsts():
        member, tie = MEMBER.match(inst.getName()), TIE.match(inst.getName())
        if not member and not tie:
            continue
        index = int((member or tie).group(1))
        entry = sets.setdefault(index, {"cells": [], "ties": []})
        x0, y0, x1, y1 = layout_db.box(inst)
        cell = {"name": inst.getName(), "master": inst.getMaster().getName(),
                "x": x0 / dbu, "y": y0 / dbu, "centre": ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu),
                "box": (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)}
        if member:
            cell["position"] = int(member.group(2))
            cell["inputs"] = {iterm.getMTerm().getName(): tie_of(iterm)
                              for iterm in inst.getITerms() if iterm.isInputSignal()}
            loaded = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                      if iterm.isOutputSignal() and iterm.getNet() is not None
                      and any(other.isInputSignal() for other in iterm.getNet().getITerms())]
            if loaded:
                raise RuntimeError(f"{inst.getName()} drives logic from {', '.join(loaded)}")
            entry["cells"].append(cell)
        else:
            entry["ties"].append(cell)
    if not sets:
        raise RuntimeError("no spare cells in the layout")
    for entry in sets.values():
        entry["cells"].sort(key=lambda cell: cell["position"])
        entry["ties"].sort(key=lambda cell: cell["name"])
        boxes = [cell["box"] for cell in entry["cells"] + entry["ties"]]
        entry["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        entry["centre"] = ((entry["box"][0] + entry["box"][2]) / 2, (entry["box"][1] + entry["box"][3]) / 2)
    return sets


def composition(sets):
    """The cells of a set by position, with each input's tie, as every set has them; differences listed."""
    pattern = {}
    differences = []
    for index, entry in sorted(sets.items()):
        for cell in entry["cells"]:
            ties = {pin: tie[0] if tie[0] != "clock" else "clock" for pin, tie in cell["inputs"].items()}
            shape = (cell["master"], tuple(sorted(ties.items())))
            if cell["position"] not in pattern:
                pattern[cell["position"]] = shape
            elif pattern[cell["position"]] != shape:
                differences.append(f"{cell['name']} is {cell['master']} with {ties}")
        if len(entry["cells"]) != len(pattern):
            differences.append(f"spare_{index:02d} has {len(entry['cells'])} cells")
    return pattern, differences


def revision_use(block, sets):
    """{cell: pins that show it taken} for every spare cell of the release as a later revision's layout
    has it, each cell still of its master and in its place."""
    tie_nets = layout_db.spare_tie_nets(block)
    dbu = block.getDbUnitsPerMicron()
    use = {}
    for index, entry in sets.items():
        for cell in entry["cells"]:
            inst = block.findInst(cell["name"])
            if inst is None or inst.getMaster().getName() != cell["master"] or any(
                    abs(value / dbu - placed) > 0.005 for value, placed in zip(inst.getLocation(), (cell["x"], cell["y"]))):
                raise RuntimeError(f"{cell['name']} is not where the release has it, or of another master")
            use[cell["name"]] = layout_db.spare_use(inst, tie_nets.get(f"spare_{index:02d}", set()))
    return use


def revision_reach(block, sets, use):
    """{cell type: (reach, point, sets)} from the sets that still hold a free cell of that type. A set is
    where its cells are, taken or not."""
    reaches = {}
    for master in sorted({cell["master"] for entry in sets.values() for cell in entry["cells"]}):
        holders = [entry for entry in sets.values()
                   if any(cell["master"] == master and not use[cell["name"]] for cell in entry["cells"])]
        points = [cell["centre"] for entry in holders for cell in entry["cells"]]
        if not points:
            raise RuntimeError(f"revision 1.1 leaves no free {master}")
        reaches[master] = (*farthest_point(block, points), len(holders))
    return reaches


def farthest_point(block, points):
    """The point of the L-shaped core, on a fine grid with its edges, farthest from every given point."""
    dbu = block.getDbUnitsPerMicron()
    (x0, y0, x1, y1), notch = layout_db.core_and_notch(block)
    step = int(STEP_UM * dbu)
    grid_x, grid_y = numpy.meshgrid(numpy.unique(numpy.append(numpy.arange(x0, x1, step), x1)),
                                    numpy.unique(numpy.append(numpy.arange(y0, y1, step), y1)))
    keep = ~((grid_x > notch[0]) & (grid_y > notch[1]))
    grid_x, grid_y = grid_x[keep] / dbu, grid_y[keep] / dbu
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for px, py in points:
        nearest = numpy.minimum(nearest, numpy.hypot(grid_x - px, grid_y - py))
    worst = int(numpy.argmax(nearest))
    return float(nearest[worst]), (float(grid_x[worst]), float(grid_y[worst]))


def pin_ties(inputs):
    groups = {}
    for pin, (level, _) in sorted(inputs.items()):
        groups.setdefault(level, []).append(pin)
    text = {"low": "tied low", "high": "tied high", "clock": "on the clk tree"}
    return ", ".join(f"{' '.join(pins)} {text[level]}" for level, pins in sorted(groups.items()))


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def taken_pins(pins):
    """A taken cell's inputs and outputs as the revision wires them."""
    inputs = [f"{pin} ``{net.getName() if net else 'open'}``" for pin, direction, net in sorted(pins) if direction == "input"]
    outputs = [f"{pin} ``{net.getName()}``" for pin, direction, net in sorted(pins) if direction == "output"]
    return ", ".join(inputs) or "all tied", ", ".join(outputs) or "open"


def write(path, image, sets, pattern, differences, reach, farthest, logic_count, revision, own=None):
    """The map of the release with the cells that revision 1.1 takes, or, with own naming a revision
    and no revision given, the map of that revision's own layout."""
    taken = {name: pins for name, pins in revision["use"].items() if pins} if revision else {}
    if revision:
        reaches, worst = revision["reaches"], revision["worst"]
        types = "every cell type" if len({value[0] for value in reaches.values()}) == 1 else worst
    spare_count = sum(len(entry["cells"]) for entry in sets.values())
    tie_count = sum(len(entry["ties"]) for entry in sets.values())
    flops = [position for position, (master, _) in pattern.items() if "sdf" in master]
    example = sets[min(sets)]
    clock_net = next(tie[1] for cell in example["cells"] for tie in cell["inputs"].values() if tie[0] == "clock")
    text = [
        f"The core holds {len(sets)} spare sets of {len(pattern)} cells each, {spare_count} cells in all, "
        f"which is {100.0 * spare_count / logic_count:.2f}% of the {logic_count:,} logic instances of the "
        "routed layout. Every input of a spare cell but the flops' clock pins is held low by a tie cell of its "
        "own set, no output drives "
        f"anything, and the {len(flops)} scan flops of each set hang on the core clock tree, so a flop "
        "taken into use is a ``clk`` flop with its clock already balanced. The spare flops are in no "
        "scan chain. The tables below are written from the routed layout.",

        f"The farthest point of the L-shaped core from a spare cell lies at ({farthest[0]:,.1f}, "
        f"{farthest[1]:,.1f}) um, {reach:.1f} um from the nearest one, measured on a {STEP_UM:.0f} um grid "
        f"that includes the core's edges. The specification allows {REACH_UM:.0f} um.",
    ]
    if revision and taken:
        free_count = spare_count - len(taken)
        share = 100.0 * free_count / revision["logic_count"]
        paragraph = (
            f"Revision 1.1, a metal-only change, takes {len(taken)} of these cells (section Revision 1.1), so "
            f"{free_count} stay free, {share:.2f}% of the {revision['logic_count']:,} logic instances of its "
            "routed layout. A set counts for the reach of a cell type while it still holds a free cell of that "
            f"type, and the farthest core point from such a set lies {reaches[worst][0]:.1f} um from it, for "
            f"{types}.")
        if share < SHARE_PCT:
            paragraph += f" The free cells miss the specification's {SHARE_PCT}%."
        missed = [f"{master} ({value[0]:.1f} um)" for master, value in sorted(reaches.items()) if value[0] > REACH_UM]
        if missed:
            names = missed[0] if len(missed) == 1 else f"{', '.join(missed[:-1])} and {missed[-1]}"
            paragraph += (f" The {'reach' if len(missed) == 1 else 'reaches'} of {names} "
                          f"{'misses' if len(missed) == 1 else 'miss'} the specification's {REACH_UM:.0f} um.")
        text.append(paragraph)
    elif revision:
        text.append("Revision 1.1, a metal-only change, takes none of these cells: its routed layout still has "
                    "every one tied off.")
    if own is None:
        title = "Amasya-SCP spare cells"
        lines = [".. Generated by scripts/spare_cells.py from the routed layouts of release 1.0 and revision 1.1 "
                 "(make spare-cells). Do not edit.", ""]
    else:
        title = f"Amasya-SCP spare cells of revision {own}"
        lines = [f".. Generated by scripts/spare_cells.py from the routed layout of revision {own} "
                 f"(make spare-cells-{own}). Do not edit.", ""]
    lines += [title, "=" * len(title), ""]
    for paragraph in text:
        lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    lines += [f".. image:: {image}", "   :width: 500",
              "   :alt: Spare sets as red squares over the floorplan, each with its 250 um reach", ""]
    lines += textwrap.wrap(
        "The picture shows the core's L, the memories and the pad ring, each set as a red square and "
        f"its {REACH_UM:.0f} um reach as a circle. The black cross marks the farthest point."
        + (" Sets from which revision 1.1 takes a cell are orange, and the orange cross marks the farthest "
           f"point of revision 1.1 ({types})." if taken else ""), 78) + [""]

    lines += ["Cells of a set", "--------------", ""]
    flop_ties = sorted({tie["name"][len(f"spare_{min(sets):02d}_"):] for tie in example["ties"] if "_flops_" in tie["name"]})
    gate_ties = sorted({tie["name"][len(f"spare_{min(sets):02d}_"):] for tie in example["ties"] if "_gates_" in tie["name"]})
    lines += textwrap.wrap(
        "Every set has the cells below, named ``spare_NN_M`` for set NN and position M. The flops were "
        "put in one row and the gates in the row beside it, each group with its tie cells, and "
        "legalization moved some by a row. A tie cell holds at most eight inputs, so a set has "
        f"{len(flop_ties)} tie for its flops and {len(gate_ties)} for its gates "
        f"({', '.join(f'``spare_NN_{name}``' for name in flop_ties + gate_ties)}). The flops' clock pins "
        f"are on leaf nets of the ``clk`` tree (``{clock_net}`` in ``spare_{min(sets):02d}``).",
        78, break_on_hyphens=False) + [""]
    rows = []
    for position, (master, _) in sorted(pattern.items()):
        cell = next(cell for cell in example["cells"] if cell["position"] == position)
        ties = sorted({tie[1] for tie in cell["inputs"].values() if tie[0] != "clock"})
        generic = [re.sub(r"^spare_\d+_", "spare_NN_", tie) for tie in ties]
        rows.append([f"``spare_NN_{position}``", master, pin_ties(cell["inputs"]),
                     ", ".join(f"``{tie}``" for tie in generic)])
    lines += rst_table(["cell", "master", "inputs", "tie cell"], rows)
    if differences:
        lines += ["Sets that differ from this:", ""] + [f"* {line}" for line in differences] + [""]
    else:
        lines += ["All sets have exactly these cells and ties.", ""]

    lines += ["Sets", "----", ""]
    lines += textwrap.wrap(
        "Positions are in die coordinates in um. The box encloses the set's cells and ties, and the "
        "flop and gate rows give the lower edge of each row."
        + (" The last column names the cells that revision 1.1 takes." if revision else ""), 78) + [""]
    rows = []
    for index, entry in sorted(sets.items()):
        flop_rows = sorted({cell["y"] for cell in entry["cells"] if "sdf" in cell["master"]})
        gate_rows = sorted({cell["y"] for cell in entry["cells"] if "sdf" not in cell["master"]})
        x0, y0, x1, y1 = entry["box"]
        rows.append([f"``spare_{index:02d}``", f"{entry['centre'][0]:,.1f}", f"{entry['centre'][1]:,.1f}",
                     f"{x0:,.2f}, {y0:,.2f} to {x1:,.2f}, {y1:,.2f}",
                     ", ".join(f"{y:,.2f}" for y in flop_rows), ", ".join(f"{y:,.2f}" for y in gate_rows),
                     ", ".join(f"``{cell['name']}``" for cell in entry["cells"] if cell["name"] in taken)])
    header = ["set", "centre x", "centre y", "box", "flop row", "gate row", "taken in 1.1"]
    lines += rst_table(header if revision else header[:-1], [row if revision else row[:-1] for row in rows])

    if revision:
        lines += ["Revision 1.1", "------------", ""]
    if revision and taken:
        lines += textwrap.wrap(
            "The routed layout of revision 1.1 (``make eco-layout``) takes the cells below. A cell counts as "
            "taken when one of its "
            "inputs has left its set's tie nets or its output drives a net, so the cells are found from the "
            "layout's connections. Inputs that the table does not name stay tied low, and the flops' clock "
            "pins stay on the ``clk`` tree.", 78, break_on_hyphens=False) + [""]
        masters = {cell["name"]: cell["master"] for entry in sets.values() for cell in entry["cells"]}
        lines += rst_table(["cell", "master", "inputs", "outputs"],
                           [[f"``{name}``", masters[name], *taken_pins(pins)] for name, pins in sorted(taken.items())])
        lines += textwrap.wrap(
            "The reach of each cell type counts the sets that still hold a free cell of that type, measured "
            f"as above on a {STEP_UM:.0f} um grid.", 78) + [""]
        lines += rst_table(["cell type", "sets with a free one", "farthest core point (um)", "at x, y (um)"],
                           [[master, str(count), f"{value:.1f}", f"{point[0]:,.1f}, {point[1]:,.1f}"]
                            for master, (value, point, count) in sorted(reaches.items())])
    elif revision:
        lines += ["The routed layout of revision 1.1 takes no spare cell.", ""]

    lines += ["Metal-only changes", "------------------", ""]
    inverter = min(position for position, (master, _) in pattern.items() if master.startswith("sg13g2_inv"))
    for paragraph in METAL_ONLY:
        lines += textwrap.wrap(paragraph.format(inverter=inverter), 78, break_on_hyphens=False) + [""]

    lines += ["Cell positions", "--------------", ""]
    lines += textwrap.wrap("Every spare cell and tie cell with its master and lower-left corner in um"
                           + (", and the cells that revision 1.1 takes marked." if revision else "."), 78)
    lines += ["", "::", ""]
    for index, entry in sorted(sets.items()):
        for cell in entry["cells"] + entry["ties"]:
            mark = "  taken in 1.1" if cell["name"] in taken else ""
            lines.append(f"    {cell['name']:<22} {cell['master']:<18} {cell['x']:9.2f} {cell['y']:9.2f}{mark}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    later = f"; revision 1.1 takes {len(taken)}, reach {reaches[worst][0]:.1f} um" if revision else ""
    print(f"spare_cells: {len(sets)} sets, {spare_count} cells, {tie_count} ties, farthest core point "
          f"{reach:.1f} um at ({farthest[0]:.1f}, {farthest[1]:.1f}) um{later}; written to {path}")


def logic_instances(block):
    return sum(1 for inst in block.getInsts() if inst.getMaster().isCore()
               and not re.match(r"sg13g2_(fill_|decap_|antennanp)", inst.getMaster().getName()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--revision-def", help="routed layout of revision 1.1")
    parser.add_argument("--own", help="the revision whose own layout --def is, such as 2.0, for a map without 1.1")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", default="images/spare_cells.png")
    parser.add_argument("--geometry", required=True)
    args = parser.parse_args()

    block = layout_db.load(args.layout, args.settings)
    dbu = block.getDbUnitsPerMicron()
    sets = read_sets(block)
    pattern, differences = composition(sets)
    points = [cell["centre"] for entry in sets.values() for cell in entry["cells"]]
    reach, farthest = farthest_point(block, points)
    logic_count = logic_instances(block)

    # Revision 1.1 read into a database of its own
    if (args.revision_def is None) == (args.own is None):
        raise RuntimeError("give either --revision-def or --own")
    revision, use = None, {}
    if args.revision_def:
        revision_block = layout_db.load(args.revision_def, args.settings)
        use = revision_use(revision_block, sets)
        reaches = revision_reach(block, sets, use)
        revision = {"use": use, "logic_count": logic_instances(revision_block), "reaches": reaches,
                    "worst": max(reaches, key=lambda master: reaches[master][0])}
    write(args.out, args.image, sets, pattern, differences, reach, farthest, logic_count, revision, args.own)

    core, notch = layout_db.core_and_notch(block)
    area = block.getDieArea()
    geometry = {
        "die": [area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu],
        "core": [value / dbu for value in core],
        "notch": [value / dbu for value in notch],
        "macros": [[value / dbu for value in box] for box in layout_db.macros(block).values()],
        "pads": [[value / dbu for value in layout_db.box(inst)] for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("sg13g2_IOPad")],
        "sets": [list(entry["box"]) for _, entry in sorted(sets.items())],
        "taken": [list(entry["box"]) for _, entry in sorted(sets.items())
                  if any(use.get(cell["name"]) for cell in entry["cells"])],
        "reach": REACH_UM,
        "farthest": list(farthest),
        "farthest_revision": revision["reaches"][revision["worst"]][1] if any(use.values()) else None,
    }
    with open(args.geometry, "w") as handle:
        json.dump(geometry, handle, indent=1)


try:
    main()
except (OSError, RuntimeError) as error:
    sys.exit(f"spare_cells: {error}")
